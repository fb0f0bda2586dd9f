# ==========================================================================
# spare_cells.tcl : spare gate clusters in every band and strip
# ==========================================================================
# Sourced by 6_place_detail.tcl ahead of the repair and legalisation.

# ==========================================================================
# Bands by query
# ==========================================================================
# Field outline: the SRAMs with their halos
set field_x0 1e18
set field_y0 1e18
set field_x1 -1e18
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set field_x0 [expr {min($field_x0, [$box xMin] - [dbu $MACRO_HALO])}]
  set field_y0 [expr {min($field_y0, [$box yMin] - [dbu $MACRO_HALO])}]
  set field_x1 [expr {max($field_x1, [$box xMax] + [dbu $MACRO_HALO])}]
}
if {$field_x1 < $field_x0} {
  error "no SRAM found, so the bands cannot be told apart"
}

# A row lies south of the field, west or east of it, or across it in a
# buffer strip. The strip rows start a fraction of a site west of the
# field's halo, so they are told by what they span.
proc row_band {box} {
  global field_x0 field_y0 field_x1
  if {[$box yMax] <= $field_y0} {
    return south
  }
  if {[$box xMax] <= $field_x0} {
    return west
  }
  if {[$box xMin] >= $field_x1} {
    return east
  }
  return strip
}

array set band_rows {}
set strip_rows {}
foreach row [[block] getRows] {
  set band [row_band [$row getBBox]]
  if {$band eq "strip"} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  } else {
    lappend band_rows($band) $row
  }
}

# Strips: runs of abutting rows, named as the floorplan named their rows
set strips {}
set strip_top -1
foreach entry [lsort -integer -index 0 $strip_rows] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  if {[$box yMin] != $strip_top} {
    regsub {_[0-9]+$} [$row getName] {} strip
    lappend strips $strip
  }
  lappend band_rows($strip) $row
  set strip_top [$box yMax]
}
set spare_bands [concat {south west east} $strips]

# Row area of each band, and each row's span by its y for the check
array set band_area {}
array set band_at {}
set row_area 0.0
foreach band $spare_bands {
  if {![info exists band_rows($band)]} {
    error "no rows found in the $band band"
  }
  set band_area($band) 0.0
  foreach row $band_rows($band) {
    set box [$row getBBox]
    set band_area($band) [expr {$band_area($band) + [microns [$box dx]] * [microns [$box dy]]}]
    lappend band_at([$box yMin]) [list [$box xMin] [$box xMax] $band]
  }
  set row_area [expr {$row_area + $band_area($band)}]
}

# ==========================================================================
# Cluster
# ==========================================================================
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# One cluster's masters: the tie cell and the settings' gates
set spare_masters [list [find_master $TIE_CELL]]
foreach entry $SPARE_CLUSTER {
  lassign $entry name count
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_masters [find_master $name]
  }
}
set cluster_area 0.0
foreach master $spare_masters {
  set cluster_area [expr {$cluster_area + [master_area $master]}]
}

# Two rows: each cell, the widest first, joins the shorter. The tie cell
# keeps its padding free, as the legaliser will.
set site_pitch [[lindex [[block] getRows] 0] getSpacing]
set row_width {0 0}
set by_width {}
foreach master $spare_masters {
  lappend by_width [list [$master getWidth] $master]
}
set spare_layout {}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  set master [lindex $entry 1]
  set slot [expr {[lindex $row_width 1] < [lindex $row_width 0]}]
  set pad [expr {[$master getName] eq $TIE_CELL ? $TIE_PADDING * $site_pitch : 0}]
  set offset [expr {[lindex $row_width $slot] + $pad}]
  lappend spare_layout [list $master $slot $offset]
  lset row_width $slot [expr {$offset + [$master getWidth] + $pad}]
}
set cluster_width [expr {max([lindex $row_width 0], [lindex $row_width 1])}]

# ==========================================================================
# Count per band
# ==========================================================================
# SPARE_SHARE of the standard-cell area as it stands before the repair,
# taps included; each band's share of the clusters follows its row area
set cell_area 0.0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set cluster_total [expr {max(1, round($SPARE_SHARE / 100.0 * $cell_area / $cluster_area))}]
array set cluster_count {}
foreach band $spare_bands {
  set cluster_count($band) [expr {max(1, round($cluster_total * $band_area($band) / $row_area))}]
}

# ==========================================================================
# Placement
# ==========================================================================
# Clusters evenly spaced along each band's length at mid-depth, in two
# abutting rows. The legaliser then moves them to free sites nearby, and
# check_spares holds each cell to its band after that.
proc rows_box {rows} {
  set box [[lindex $rows 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc hard_blocked {x0 y0 x1 y1} {
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < $x1 && $x0 < [$box xMax] \
          && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Two abutting rows of the band nearest the point, and the cluster's west
# edge on their site grid: {lower upper x}. Rows whose cluster would
# stand on a hard blockage are passed over.
proc cluster_rows {band x y} {
  global band_rows cluster_width
  set ranked {}
  foreach row $band_rows($band) {
    set box [$row getBBox]
    set outside [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) + $outside}]
    lappend ranked [list $distance $row]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set partner NULL
    foreach other $band_rows($band) {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
        continue
      }
      if {[$other_box yMin] == [$box yMax]} {
        set partner $other
        break
      }
      if {[$other_box yMax] == [$box yMin]} {
        set partner $other
      }
    }
    if {$partner eq "NULL"} {
      continue
    }
    set partner_box [$partner getBBox]
    set low [expr {max([$box xMin], [$partner_box xMin])}]
    set high [expr {min([$box xMax], [$partner_box xMax]) - $cluster_width}]
    if {$high < $low} {
      continue
    }
    set left [expr {min(max(round($x - $cluster_width / 2.0), $low), $high)}]
    set pitch [$row getSpacing]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $pitch) * $pitch}]
    set y0 [expr {min([$box yMin], [$partner_box yMin])}]
    set y1 [expr {max([$box yMax], [$partner_box yMax])}]
    if {[hard_blocked $left $y0 [expr {$left + $cluster_width}] $y1]} {
      continue
    }
    if {[$box yMin] < [$partner_box yMin]} {
      return [list $row $partner $left]
    }
    return [list $partner $row $left]
  }
  error "no two abutting rows in the $band band hold a spare cluster near ([microns $x], [microns $y]) um"
}

# One cluster: its tie cell, its two tie nets and its gates, named
# spare_<band>_<index>_<kind><n>. Returns the cells and nets made.
proc add_cluster {band index lower upper left} {
  global spare_layout SPARE_PREFIX SPARE_TIE_HIGH TIE_CELL spare_band
  set stem $SPARE_PREFIX${band}_$index
  set low [odb::dbNet_create [block] ${stem}_lo]
  set high [odb::dbNet_create [block] ${stem}_hi]
  set cells {}
  array set made {}
  foreach entry $spare_layout {
    lassign $entry master slot offset
    regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
    regsub {_[0-9]+$} $kind {} kind
    if {![info exists made($kind)]} {
      set made($kind) 0
    }
    set name ${stem}_$kind$made($kind)
    incr made($kind)
    set row [expr {$slot ? $upper : $lower}]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$left + $offset}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set spare_band($name) $band
    lappend cells $inst
    if {[$master getName] eq $TIE_CELL} {
      [$inst findITerm HI] connect $high
      [$inst findITerm LO] connect $low
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [expr {[$mterm getName] in $SPARE_TIE_HIGH ? $high : $low}]
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  return [list $cells [list $low $high]]
}

array set spare_band {}
set held_cells {}
set held_nets {}
foreach band $spare_bands {
  lassign [rows_box $band_rows($band)] x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set cells 0
  for {set index 0} {$index < $cluster_count($band)} {incr index} {
    set step [expr {($index + 0.5) / $cluster_count($band)}]
    if {$along_x} {
      set x [expr {$x0 + $step * ($x1 - $x0)}]
      set y [expr {($y0 + $y1) / 2.0}]
    } else {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {$y0 + $step * ($y1 - $y0)}]
    }
    lassign [cluster_rows $band $x $y] lower upper left
    lassign [add_cluster $band $index $lower $upper $left] made nets
    incr cells [llength $made]
    foreach inst $made {
      if {![is_flop $inst]} {
        lappend held_cells [$inst getName]
      }
    }
    foreach net $nets {
      lappend held_nets [$net getName]
    }
  }
  puts [format "SPARE %-11s clusters %3d cells %5d area %8.1f um2" $band $cluster_count($band) \
          $cells [expr {$cluster_count($band) * $cluster_area}]]
}

# Supplies, by the grid stage's connection rules, so that the placed
# checks find every supply pin on its net
global_connect

# The repair may neither size nor remove the gates, nor buffer their tie
# nets. The flops stay free: a dont_touch flop stops the tree builder,
# and on a tied clock net none is a sink of it.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

set spare_cells [array size spare_band]
set spare_clusters 0
foreach band $spare_bands {
  incr spare_clusters $cluster_count($band)
}
set spare_area [expr {$spare_clusters * $cluster_area}]
puts [format "SPARE total       clusters %3d cells %5d area %8.1f um2, %.2f %% of %.0f um2 of standard cells" \
        $spare_clusters $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# ==========================================================================
# Check after legalisation
# ==========================================================================
# Every spare cell still there and in a row of its own band
proc check_spares {} {
  global spare_band spare_bands band_at
  array set placed {}
  foreach band $spare_bands {
    set placed($band) 0
  }
  set found 0
  set strays {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![info exists spare_band($name)]} {
      continue
    }
    incr found
    lassign [$inst getLocation] x y
    set band none
    if {[info exists band_at($y)]} {
      foreach span $band_at($y) {
        lassign $span x0 x1 row_band
        if {$x >= $x0 && $x < $x1} {
          set band $row_band
        }
      }
    }
    if {$band ne $spare_band($name)} {
      lappend strays "$name in $band"
      continue
    }
    incr placed($band)
  }
  if {$found != [array size spare_band]} {
    error "[expr {[array size spare_band] - $found}] spare cells were removed"
  }
  if {[llength $strays] > 0} {
    error "[llength $strays] spare cells left their band: [lrange $strays 0 4]"
  }
  foreach band $spare_bands {
    puts [format "SPARE %-11s placed %5d cells, all in the band" $band $placed($band)]
  }
}
