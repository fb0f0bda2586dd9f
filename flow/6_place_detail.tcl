# ==========================================================================
# 6_place_detail.tcl : electrical repair, scan_en tree, legal placement
# ==========================================================================
# Reads 5_scan_stitch.odb. Writes 6_place_detail.odb/.def/.v and the slack
# of each clock (6_place_detail.timing.rpt), at the slow corner with
# parasitics estimated from the placement.

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_stitch

# Slew, load and fanout repair. scan_en reaches every flop, so this builds
# its buffer tree; -case_ports buffers it also where the constraints hold it
# by case analysis.
estimate_parasitics -placement
repair_design -case_ports

# Legal placement
set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
detailed_placement
improve_placement
check_placement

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
