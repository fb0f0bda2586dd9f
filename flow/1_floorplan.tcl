# ==========================================================================
# 1_floorplan.tcl : outline, macro field, keep-outs and pins
# ==========================================================================
# Reads the synthesised netlist, the constraints, the kit's cell views and
# the SRAM views of build/kit.
# Writes 1_floorplan.odb/.def and 1_floorplan.bands.rpt, the area of each
# logic band's units against the depth the band has.

source [file join [file dirname [info script]] common.tcl]
set STAGE_START [clock seconds]
set_thread_count $THREADS
file mkdir $OUT

# Design
read_lef $TECH_LEF
read_lef $SC_LEF
foreach cell $SRAM_CELLS {
  read_lef [sram_view $cell .lef]
}
read_libraries
read_verilog $NETLIST
link_design $TOP
read_constraints

# Outline
set die_width  [expr {($CORE_SITES + 2 * $DIE_MARGIN_SITES) * $SITE_WIDTH}]
set die_height [expr {($CORE_ROWS + 2 * $DIE_MARGIN_ROWS) * $ROW_HEIGHT}]
set core_x0    [expr {$DIE_MARGIN_SITES * $SITE_WIDTH}]
set core_y0    [expr {$DIE_MARGIN_ROWS * $ROW_HEIGHT}]
set core_x1    [expr {$core_x0 + $CORE_SITES * $SITE_WIDTH}]
set core_y1    [expr {$core_y0 + $CORE_ROWS * $ROW_HEIGHT}]
initialize_floorplan -site $SITE \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $PLATFORM/make_tracks.tcl
set_signal_layers

# ==========================================================================
# Macro field
# ==========================================================================

# All SRAM instances, by master, sorted by name
proc find_macros {} {
  global SRAM_CELLS
  set found {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $SRAM_CELLS [[$inst getMaster] getName]] >= 0} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Slot {column row} of one macro from the slot table
proc macro_slot {name} {
  global MACRO_SLOTS
  set plain [string map {\\ ""} $name]
  foreach entry $MACRO_SLOTS {
    lassign $entry pattern column row
    if {[string match $pattern $plain]} {
      return [list $column $row]
    }
  }
  error "macro $name matches no slot"
}

proc master_size {name} {
  set master [[[block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Nearest y that puts a top edge on the macro grid
proc snap_top {top} {
  global MACRO_TOP_GRID MACRO_TOP_OFFSET
  set steps [expr {round(($top - $MACRO_TOP_OFFSET) / $MACRO_TOP_GRID)}]
  return [expr {$steps * $MACRO_TOP_GRID + $MACRO_TOP_OFFSET}]
}

proc snap_site {x} {
  global SITE_WIDTH
  return [expr {floor($x / $SITE_WIDTH + 1e-6) * $SITE_WIDTH}]
}

set macros [find_macros]
if {[llength $macros] != [llength $MACRO_SLOTS]} {
  error "found [llength $macros] SRAMs, expected [llength $MACRO_SLOTS]: $macros"
}

# Column widths and row heights from the macros in them
array set column_width {}
array set row_height {}
array set slot_of {}
foreach name $macros {
  set slot [macro_slot $name]
  if {[info exists taken($slot)]} {
    error "slot $slot holds both $taken($slot) and $name"
  }
  set taken($slot) $name
  set slot_of($name) $slot
  lassign $slot column row
  lassign [master_size $name] width height
  if {![info exists column_width($column)] || $width > $column_width($column)} {
    set column_width($column) $width
  }
  if {![info exists row_height($row)] || $height > $row_height($row)} {
    set row_height($row) $height
  }
}
set columns [lsort -integer [array names column_width]]
set rows    [lsort -integer [array names row_height]]

# Columns packed from the east gap westward, channels between them
set right [expr {$core_x1 - $FIELD_EAST_GAP}]
foreach column [lreverse $columns] {
  set column_x($column) [snap_site [expr {$right - $column_width($column)}]]
  set right [expr {$column_x($column) - $FIELD_CHANNEL}]
}

# Rows stacked from the south band up, each top edge on the macro grid
set bottom [expr {$core_y0 + $FIELD_SOUTH_BAND + $MACRO_HALO}]
foreach row $rows {
  set row_top($row) [snap_top [expr {$bottom + $row_height($row)}]]
  set bottom [expr {$row_top($row) + $FIELD_ROW_CHANNEL}]
}

# Place: centred in the column, top edge on the row's top edge
foreach name $macros {
  lassign $slot_of($name) column row
  lassign [master_size $name] width height
  set x [snap_site [expr {$column_x($column) + ($column_width($column) - $width) / 2.0}]]
  set y [expr {$row_top($row) - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $MACRO_ORIENT -exact
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-40s slot %d,%d at (%.2f %.2f) to (%.2f %.2f) %s" $name $column $row \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
          [$inst getOrient]]
}

# Row channels of the field, south to north, from the placed SRAMs' faces:
# {y0 y1} from the top face of one macro row to the bottom face of the row
# above. The rows are stacked FIELD_ROW_CHANNEL apart and their top edges
# then snapped to the macro grid, so a channel comes out wider than asked
# (73.36 um for 71 um). The buffer strips and the mouth blockages both
# take the channels from here; the mouths take only the south face.
proc row_channels {} {
  global macros slot_of rows
  foreach name $macros {
    set row [lindex $slot_of($name) 1]
    set box [[[block] findInst $name] getBBox]
    set top [microns [$box yMax]]
    set bottom [microns [$box yMin]]
    if {![info exists face_top($row)] || $top > $face_top($row)} {
      set face_top($row) $top
    }
    if {![info exists face_bottom($row)] || $bottom < $face_bottom($row)} {
      set face_bottom($row) $bottom
    }
  }
  set channels {}
  foreach row [lrange $rows 0 end-1] next_row [lrange $rows 1 end] {
    lappend channels [list $face_top($row) $face_bottom($next_row)]
  }
  return $channels
}

set channels [row_channels]
foreach row [lrange $rows 0 end-1] channel $channels {
  lassign $channel y0 y1
  puts [format "CHANNEL above macro row %d from %.2f to %.2f um, %.2f um wide" $row $y0 $y1 \
          [expr {$y1 - $y0}]]
}

# ==========================================================================
# Keep-outs
# ==========================================================================
# Cut the rows that overlap a box, keeping the pieces either side of it
proc cut_rows_in {x0 y0 x1 y1} {
  global ROW_MIN_WIDTH
  set box_x0 [dbu $x0]
  set box_x1 [dbu $x1]
  set least [dbu $ROW_MIN_WIDTH]
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= [dbu $y0] || [$bbox yMin] >= [dbu $y1]} {
      continue
    }
    if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$bbox xMin]
    set row_x1 [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_x0 - $row_x0) / $pitch}]
    if {$left_sites * $pitch >= $least} {
      odb::dbRow_create [block] ${name}_west $site $row_x0 $y $orient HORIZONTAL $left_sites $pitch
    }
    set right_start [expr {$row_x0 + int(ceil(double($box_x1 - $row_x0) / $pitch)) * $pitch}]
    set right_sites [expr {($row_x1 - $right_start) / $pitch}]
    if {$right_sites * $pitch >= $least} {
      odb::dbRow_create [block] ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

# No rows within the halo of a slot, so no cell (taps included) can stand
# there. A macro narrower or lower than its slot keeps the whole slot free:
# the channels then run straight past it, with room for the wires that
# cross the field there, and no logic is stranded in the middle of the
# field. The router's own cut_rows is not used: it also took the three
# rows between the north halo and the core edge.
foreach name $macros {
  lassign $slot_of($name) column row
  set x0 [expr {$column_x($column) - $MACRO_HALO}]
  set x1 [expr {$column_x($column) + $column_width($column) + $MACRO_HALO}]
  set y0 [expr {$row_top($row) - $row_height($row) - $MACRO_HALO}]
  set y1 [expr {$row_top($row) + $MACRO_HALO}]
  cut_rows_in $x0 $y0 $x1 $y1
}

# Field outline with halos
set field_x0 [expr {$column_x([lindex $columns 0]) - $MACRO_HALO}]
set field_x1 [expr {$column_x([lindex $columns end]) + $column_width([lindex $columns end]) + $MACRO_HALO}]
set field_y0 [expr {$row_top([lindex $rows 0]) - $row_height([lindex $rows 0]) - $MACRO_HALO}]
set field_y1 [expr {$row_top([lindex $rows end]) + $MACRO_HALO}]

# The field's channels, strips and blockages reach the core's east edge,
# or stop at the east halo where an east strip of logic stands beyond it
if {$EAST_STRIP} {
  set field_east $field_x1
} else {
  set field_east $core_x1
}

# The strips across the field end where the east strip's rows begin, so
# that their wells abut: 0.46 um short of them, the last cell's n-well
# stood under the 1.27 um spacing rule (nwell.2a) at the east end of each
# strip (sign-off DRC, run r96)
if {$EAST_STRIP} {
  set strip_east [expr {$core_x0 + ceil(($field_x1 - $core_x0) / $SITE_WIDTH - 1e-6) * $SITE_WIDTH}]
} else {
  set strip_east $core_x1
}

# North routing margin: no rows between the field's north halo and the
# core's north edge, over the field's width
if {$NORTH_ROUTING} {
  cut_rows_in $field_x0 $field_y1 $field_x1 $core_y1
}

# ==========================================================================
# Buffer strips
# ==========================================================================
# A few rows across the field in the middle of each horizontal channel.
# They hold the buffers that the repair puts on the SRAM pins: a dout1 pin
# drives at most 27.56 fF (about 100 um of wire), and the SRAM inputs far
# out in the field need a driver near them for the slew limit. A soft
# blockage keeps the global placer's logic out of the strips, so that only
# repair and tree buffers are legalised into them. The first row of a
# strip is unmirrored: the legaliser found no place in strips that started
# on a mirrored row (run record 005).
proc row_at {y} {
  foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "no row at y = [microns $y] um to copy a strip row from"
}

proc add_strip {name y0 x0 x1} {
  global STRIP_ROWS ROW_HEIGHT
  set y [dbu $y0]
  while {[[row_at $y] getOrient] ne "R0"} {
    set y [expr {$y + [dbu $ROW_HEIGHT]}]
  }
  set first_y [microns $y]
  set x [dbu [snap_site $x0]]
  for {set index 0} {$index < $STRIP_ROWS} {incr index} {
    set model [row_at $y]
    set pitch [$model getSpacing]
    set sites [expr {([dbu $x1] - $x) / $pitch}]
    odb::dbRow_create [block] ${name}_$index [$model getSite] $x $y [$model getOrient] \
      HORIZONTAL $sites $pitch
    set y [expr {$y + [dbu $ROW_HEIGHT]}]
  }
  set last_y [microns $y]
  puts [format "STRIP %-10s %d rows (%.2f %.2f) to (%.2f %.2f)" $name $STRIP_ROWS \
          [microns $x] $first_y $x1 $last_y]
  return [list $first_y $last_y]
}

# Each strip starts on the first unmirrored row a halo above the macro
# row below it, and must end a halo below the macro row above it. The
# rest of the channel keeps no rows.
set strips {}
foreach row [lrange $rows 0 end-1] channel $channels {
  lassign $channel low_face high_face
  cut_rows_in $field_x0 $low_face $field_east $high_face
  set steps [expr {int(ceil(($low_face + $MACRO_HALO - $core_y0) / $ROW_HEIGHT - 1e-6))}]
  set strip [add_strip strip_$row [expr {$core_y0 + $steps * $ROW_HEIGHT}] $field_x0 $strip_east]
  if {$high_face - [lindex $strip 1] < $MACRO_HALO - 1e-6} {
    error "strip_$row ends [format %.2f [expr {$high_face - [lindex $strip 1]}]] um below the macros above it"
  }
  lappend strips $strip
}

# Hard blockage over the field, channels and east margin included, but
# for the strips. The rows there are cut already; the blockage also keeps
# the global placer from parking cells in the channels, which legalisation
# would then throw hundreds of um into the bands.
set slice_y0 $field_y0
foreach strip $strips {
  lassign $strip strip_y0 strip_y1
  create_blockage -region [list $field_x0 $slice_y0 $field_east $strip_y0]
  create_blockage -region [list $field_x0 $strip_y0 $field_east $strip_y1] -soft
  set slice_y0 $strip_y1
}
create_blockage -region [list $field_x0 $slice_y0 $field_east $field_y1]

# North of the field, where no band of rows stands (NORTH_ROUTING), a
# strip like the channels' holds the buffers of the north row's clock and
# input pins: without it a segment-table clock pin's buffer stood 30 um
# off and more, and drove 1.59 ns of slew into the pin (run r91)
if {$NORTH_ROUTING} {
  set steps [expr {int(ceil(($field_y1 - $core_y0) / $ROW_HEIGHT - 1e-6))}]
  set north_strip [add_strip strip_north [expr {$core_y0 + $steps * $ROW_HEIGHT}] $field_x0 $strip_east]
  create_blockage -region [list $field_x0 [lindex $north_strip 0] $field_x1 [lindex $north_strip 1]] -soft
}

# Soft blockages in the mouths of the channels. Vertical channels open
# into the south and north bands, horizontal ones into the west strip and
# the east strip where there is one.
proc soft_blockage {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

foreach column [lrange $columns 1 end] {
  set channel_x1 $column_x($column)
  set channel_x0 [expr {$channel_x1 - $FIELD_CHANNEL}]
  set x0 [expr {$channel_x0 - $MOUTH_WIDEN}]
  set x1 [expr {$channel_x1 + $MOUTH_WIDEN}]
  soft_blockage $x0 [expr {$field_y0 - $MOUTH_DEPTH}] $x1 $field_y0
  soft_blockage $x0 $field_y1 $x1 [expr {$field_y1 + $MOUTH_DEPTH}]
}

# A row channel's mouth starts MOUTH_WIDEN below its south face and spans
# the width that the rows' stacking asks (FIELD_ROW_CHANNEL), so it ends
# MOUTH_WIDEN less 2.36 um above the 73.36 um channel, as on layout r46.
# Over the whole channel the two mouths would each reach 2.36 um higher,
# and the pin placer then places the ports anew: that is a layout change
# of its own, not made here.
foreach channel $channels {
  set channel_y0 [lindex $channel 0]
  set channel_y1 [expr {$channel_y0 + $FIELD_ROW_CHANNEL}]
  set y0 [expr {$channel_y0 - $MOUTH_WIDEN}]
  set y1 [expr {$channel_y1 + $MOUTH_WIDEN}]
  soft_blockage [expr {$field_x0 - $MOUTH_DEPTH}] $y0 $field_x0 $y1
  if {$EAST_STRIP} {
    soft_blockage $field_x1 $y0 [expr {$field_x1 + $MOUTH_DEPTH}] $y1
  }
}


# ==========================================================================
# Readback regions
# ==========================================================================
# Outline 1.0: the readback's mclk side (buffer, funnel shift, return
# pair) stands in the south band between the two channels' DFI logic, so
# the 2 x 128 bits of return data stay in the band. Only its dclk output
# registers stand in the north band under the rb_* pins, and only the
# 64-bit beat and the handshake cross the field. Outline 1.1: the whole
# readback stands in the east strip (READBACK_SIDE).

# Readback cells by side: {mclk_side dclk_side}. The dclk side holds every
# flop on dclk, the reset synchroniser's too, so that the dclk tree stays
# in the north band.
proc readback_sides {} {
  global READBACK_UNIT READBACK_OUT_CLOCK
  set mclk_side {}
  set dclk_side {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [lindex [clock_root $pin] 0] eq $READBACK_OUT_CLOCK} {
      lappend dclk_side $inst
    } elseif {[string match "${READBACK_UNIT}.*" $name]} {
      lappend mclk_side $inst
    }
  }
  return [list $mclk_side $dclk_side]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# A region whose cells must stay inside its box; other cells may enter
proc placement_region {name insts x0 y0 x1 y1} {
  global READBACK_REGION_TYPE
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType $READBACK_REGION_TYPE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "REGION %-16s %5d cells %8.0f um2 in (%.2f %.2f) to (%.2f %.2f)" \
          $name [llength $insts] [cell_area $insts] $x0 $y0 $x1 $y1]
}

lassign [readback_sides] readback_mclk readback_dclk

if {$READBACK_SIDE eq "south"} {
  # South: the mclk side's area at its utilisation, centred where the two
  # channels' DFI pin spans meet, above a strip along the south edge. The
  # DFI pins fill the whole edge, so the channels' port logic stands in that
  # strip under its own pins and its wires do not cross the readback.
  set readback_y0 [expr {$core_y0 + $READBACK_PIN_STRIP}]
  set readback_depth [expr {$field_y0 - $readback_y0}]
  set readback_width [expr {[cell_area $readback_mclk] / ($READBACK_UTIL / 100.0) / $readback_depth}]
  set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
  set readback_x0 [snap_site [expr {$core_middle - $readback_width / 2.0}]]
  set readback_x1 [snap_site [expr {$core_middle + $readback_width / 2.0}]]
  placement_region readback_mclk $readback_mclk $readback_x0 $readback_y0 $readback_x1 $field_y0

  # North: the output registers under the span of the rb_* pins
  set rb_span_x0 [expr {$core_x0 + $READBACK_PIN_SPAN_FROM * ($core_x1 - $core_x0)}]
  placement_region readback_dclk $readback_dclk $rb_span_x0 $field_y1 $core_x1 $core_y1

  # West of the readback's registers the north band is a routing band: the
  # write buses of the north row's SRAMs and the segment table's buses leave
  # the west strip there, and global routing overflowed at 186 % above the
  # west column. A soft blockage keeps the global placer's cells out; the
  # legaliser may still put buffers there. A density limit (-max_density 40)
  # over the band stopped the legaliser on 344 cells.
  create_blockage -region [list $field_x0 $field_y1 $rb_span_x0 $core_y1] -soft
} else {
  # East: the mclk side in the east strip from the south band up, so that
  # the 64-bit beat rises along the east edge to the rb_* pins at the
  # north-east; the output registers at the strip's north end under them
  set dclk_y0 [expr {$core_y1 - $READBACK_DCLK_DEPTH}]
  placement_region readback_mclk $readback_mclk $field_x1 $field_y0 $core_x1 $dclk_y0
  placement_region readback_dclk $readback_dclk $field_x1 $dclk_y0 $core_x1 $core_y1
}

# ==========================================================================
# Unit regions
# ==========================================================================
# Units held in a part of a band during global placement: name, band,
# span along the band as fractions (the south band west to east, the
# strips from the field's south halo to the core's top), instance
# prefixes. The regions end with global placement, as the readback's do.
proc band_box {band from to} {
  global core_x0 core_y0 core_x1 core_y1 field_x0 field_y0 field_x1
  if {$band eq "south"} {
    set x0 [snap_site [expr {$core_x0 + $from * ($core_x1 - $core_x0)}]]
    set x1 [snap_site [expr {$core_x0 + $to * ($core_x1 - $core_x0)}]]
    return [list $x0 $core_y0 $x1 $field_y0]
  }
  set y0 [expr {$field_y0 + $from * ($core_y1 - $field_y0)}]
  set y1 [expr {$field_y0 + $to * ($core_y1 - $field_y0)}]
  if {$band eq "west"} {
    return [list $core_x0 $y0 $field_x0 $y1]
  }
  return [list $field_x1 $y0 $core_x1 $y1]
}

foreach entry $UNIT_REGIONS {
  lassign $entry name band from to prefixes
  set insts {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" $plain]} {
        lappend insts $inst
        break
      }
    }
  }
  if {[llength $insts] == 0} {
    error "unit region $name: no instance matches $prefixes"
  }
  placement_region $name $insts {*}[band_box $band $from $to]
}

# ==========================================================================
# Pins
# ==========================================================================
# Ports by edge from their names; spans are fractions of the core's side
proc edge_span {edge from to} {
  global core_x0 core_y0 core_x1 core_y1 PIN_CORNER_KEEP
  if {$edge eq "left" || $edge eq "right"} {
    set low $core_y0
    set high $core_y1
  } else {
    set low $core_x0
    set high $core_x1
  }
  set begin [expr {$low + $from * ($high - $low)}]
  set end   [expr {$low + $to * ($high - $low)}]
  set begin [expr {max($begin, $low + $PIN_CORNER_KEEP)}]
  set end   [expr {min($end, $high - $PIN_CORNER_KEEP)}]
  return [format "%s:%.2f-%.2f" $edge $begin $end]
}

set placed_ports {}
foreach entry $PIN_EDGES {
  lassign $entry edge from to patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region [edge_span $edge $from $to]
  foreach port $ports {
    lappend placed_ports [get_full_name $port]
  }
}
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}

# An outline with a pin file keeps the pins that the file draws, shape for
# shape in database units (an earlier release's pins and pin order); else
# the placer spreads each edge's ports over their span. Shapes placed from
# centres in microns fell half a unit off the manufacturing grid.
if {[info exists PIN_FILE]} {
  set listed {}
  set handle [open $PIN_FILE]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^# units (\d+)} $line -> units] && $units != [[block] getDbUnitsPerMicron]} {
      error "pin file $PIN_FILE is in $units units a micron, the layout in [[block] getDbUnitsPerMicron]"
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [[block] findBTerm $name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin file $PIN_FILE: no port $name or no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend listed $name
  }
  close $handle
  foreach port [get_ports *] {
    if {[lsearch -exact $listed [get_full_name $port]] < 0} {
      error "port [get_full_name $port] is not in $PIN_FILE"
    }
  }
  puts "PINS [llength $listed] drawn from $PIN_FILE"
} else {
  place_pins -hor_layers $PIN_HOR_LAYER -ver_layers $PIN_VER_LAYER \
    -corner_avoidance $PIN_CORNER_KEEP -min_distance $PIN_MIN_DISTANCE
}

# ==========================================================================
# Root clock gates
# ==========================================================================
# Each root gate stands in the first row next to its clock pin, so the
# whole tree hangs behind it and the ungated root net stays short.
proc nearest_row_site {x y} {
  set best {}
  set best_distance 1e30
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [microns [$box xMin]]), [microns [$box xMax]] - 10.0)}]
    set row_y [microns [$box yMin]]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [snap_site $row_x] $row_y [$row getOrient]]
    }
  }
  return $best
}

foreach entry $ROOT_GATES {
  lassign $entry gate_name port_name
  set gate [find_instance $gate_name]
  set pin_box [[[block] findBTerm $port_name] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [nearest_row_site $pin_x $pin_y] x y orient
  $gate setOrient $orient
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus FIRM
  puts [format "ROOT GATE %-16s at (%.2f %.2f) next to %s at (%.2f %.2f)" $gate_name $x $y \
          $port_name $pin_x $pin_y]
}

# ==========================================================================
# Band report
# ==========================================================================
# Standard-cell area of each band's units, the depth it needs at the target
# utilisation, and the depth it has, with the utilisation that depth
# gives. The strips are measured across, the bands from the core edge to
# the field's halo. The readback's dclk side counts in the band that holds
# its region.
proc unit_area {prefixes} {
  global readback_dclk
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $readback_dclk $inst] >= 0} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# The strips reach the core's north edge where no band lies north of the
# field
if {$NORTH_ROUTING} {
  set strip_top $core_y1
} else {
  set strip_top $field_y1
}
set band_length(south) [expr {$core_x1 - $core_x0}]
set band_length(north) [expr {$core_x1 - $core_x0}]
set band_length(west)  [expr {$strip_top - $field_y0}]
set band_length(east)  [expr {$strip_top - $field_y0}]
set band_depth(south)  [expr {$field_y0 - $core_y0}]
set band_depth(north)  [expr {$core_y1 - $field_y1}]
set band_depth(west)   [expr {$field_x0 - $core_x0}]
set band_depth(east)   [expr {$core_x1 - $field_x1}]
if {$READBACK_SIDE eq "south"} {
  set dclk_band north
} else {
  set dclk_band east
}

set report [open $OUT/1_floorplan.bands.rpt w]
set total_units 0.0
foreach entry $BAND_UNITS {
  lassign $entry band prefixes
  set area [unit_area $prefixes]
  if {$band eq $dclk_band} {
    set area [expr {$area + [cell_area $readback_dclk]}]
  }
  set total_units [expr {$total_units + $area}]
  set needed [expr {$area / ($BAND_UTIL / 100.0) / $band_length($band)}]
  set band_area [expr {$band_length($band) * $band_depth($band)}]
  set line [format "BAND %-6s units %10.0f um2  depth needed %7.1f um  has %7.1f um  utilisation %.1f %%" \
              $band $area $needed $band_depth($band) [expr {100.0 * $area / max($band_area, 1.0)}]]
  puts $line
  puts $report $line
}

# Utilisation: standard-cell area over the core less macros and halos
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set line [format "UTIL cells %.0f um2 outside the bands' units %.0f um2 rows %.0f um2 utilisation %.1f %%" \
            $cell_area [expr {$cell_area - $total_units}] $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $line
puts $report $line

# The same over the core less the macros and their halos, channels and
# margins without rows included
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set halo_area 0.0
foreach name $macros {
  set box [[[block] findInst $name] getBBox]
  set x0 [expr {max($core_x0, [microns [$box xMin]] - $MACRO_HALO)}]
  set y0 [expr {max($core_y0, [microns [$box yMin]] - $MACRO_HALO)}]
  set x1 [expr {min($core_x1, [microns [$box xMax]] + $MACRO_HALO)}]
  set y1 [expr {min($core_y1, [microns [$box yMax]] + $MACRO_HALO)}]
  set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {$core_area - $halo_area}]
set line [format "UTIL core less macros and halos %.0f um2 utilisation %.1f %%" \
            $free_area [expr {100.0 * $cell_area / $free_area}]]
puts $line
puts $report $line
set line [format "OUTLINE %s aspect %.3f die area %.0f um2" $OUTLINE \
            [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts $line
puts $report $line
puts $report [format "CORE %.2f x %.2f um  DIE %.2f x %.2f um  FIELD (%.2f %.2f) (%.2f %.2f)" \
                [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width $die_height \
                $field_x0 $field_y0 $field_x1 $field_y1]
close $report

save_stage 1_floorplan
