# ==========================================================================
# 6_place_detail.tcl : spares, repair, scan_en tree, legal placement
# ==========================================================================
# Reads 5_scan_stitch.odb. Writes 6_place_detail.odb/.def/.v and the slack
# of each clock (6_place_detail.timing.rpt), at the slow corner with
# parasitics estimated from the placement. The spare cells come from
# spare_cells.tcl.

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_stitch

# ==========================================================================
# Regions off, port buffers to their pins
# ==========================================================================
# The readback's regions hold its cells during global placement only. The
# legaliser keeps every cell outside a region's group out of the region's
# box, so the tree, repair and hold buffers of the readback's cells stood
# outside it, up to 1,700 um away: dclk leaf buffers in the south band,
# 1.2 ns of clock slew, and rb_* ports behind long wires (run record 006).
# The cells now stand where global placement put them; the legaliser only
# moves them locally.
set removed_regions 0
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed_regions
}
puts "REGIONS removed $removed_regions"

# A port buffer that global placement pulled away from its pin goes back
# to the pin; its inner wire is then repaired like any other.
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

proc port_buffer {bterm} {
  global PORT_BUFFER_CELLS
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![matches_any [[$inst getMaster] getName] $PORT_BUFFER_CELLS]} {
    return NULL
  }
  return $inst
}

set core [[block] getCoreArea]
set moved_buffers 0
foreach bterm [[block] getBTerms] {
  set inst [port_buffer $bterm]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [pin_centre $bterm] pin_x pin_y
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= [dbu $PORT_BUFFER_REACH]} {
    continue
  }
  set master [$inst getMaster]
  set x [clamp $pin_x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp $pin_y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_buffers
}
puts "PORT buffers moved to their pins $moved_buffers"

# ==========================================================================
# Spare cells
# ==========================================================================
source [file join [file dirname [info script]] spare_cells.tcl]

# Slew, load and fanout repair. scan_en reaches every flop, so this builds
# its buffer tree; -case_ports buffers it also where the constraints hold it
# by case analysis, which is lifted meanwhile (free_case_ports, then
# restore_case_ports).
estimate_parasitics -placement
free_case_ports
set_max_fanout $REPAIR_MAX_FANOUT [current_design]
repair_design -case_ports
restore_case_ports

# Legal placement
set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
detailed_placement
improve_placement
check_placement
check_spares

# scan_en tree: buffers and inverters in it, its depth and largest fanout
proc tree_summary {port} {
  global CLOCK_BUF_CELLS
  set cells 0
  set levels 0
  set widest 0
  set nets [list [[[block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[matches_any [[$inst getMaster] getName] $CLOCK_BUF_CELLS]} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set nets $next
  }
  puts "TREE $port cells $cells levels $levels widest fanout $widest"
}
tree_summary $SCAN_ENABLE

estimate_parasitics -placement
report_clock_slacks 6_place_detail

write_verilog $OUT/6_place_detail.v
save_stage 6_place_detail
