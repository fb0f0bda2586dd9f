# ==========================================================================
# 13_eco.tcl : repair round on the routed layout
# ==========================================================================
# Reads 12_trim.odb and its extracted parasitics (12_trim.ss.spef,
# 12_trim.ff.spef). Writes 13_eco.odb/.def, 13_eco.hold_cells.txt, the
# final views again (final.def, final.v, final.gds), each corner's new
# parasitics and 13_eco.slack.rpt. Slew, load, setup and hold are repaired
# on the extracted wires; only the cells that the repair adds or changes
# move, and only the nets at their pins are routed again.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 12_trim

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
dict for {corner rules} $CORNER_RULES {
  read_spef -corner $corner $OUT/12_trim.$corner.spef
}
remove_fillers

set before [cell_states]

# The SRAM outputs' nets stay as they are (with buffers put far off, 1,717
# cells changed and the detailed route did not close)
hold_macro_outputs

# Repair; the cells that stand keep their places while the new ones are
# legalised
global_route -start_incremental
# No margin here: with the placement stage's margins the new buffers
# overflowed the incremental route (GRT-0232). -case_ports takes in the
# scan_en tree.
free_case_ports
repair_design -case_ports
restore_case_ports
# Long nets that still break the slew limit: on the routed layout the
# repair above only resizes, and a buffer that drives a wire from the north
# band to the south band (1.5 mm) stays at 5 ns of slew. Each such net gets
# a buffer halfway between its driver and its loads.
proc slew_nets {} {
  global OUT
  report_check_types -max_slew -violators > $OUT/13_eco.slew.rpt
  set file [open $OUT/13_eco.slew.rpt]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pins [get_pins -quiet [lindex $line 0]]
    if {[llength $pins] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] > 0 && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  close $file
  return $nets
}

proc halfway_buffer {net_name} {
  global SLEW_BUFFER SLEW_SPLIT_LENGTH
  set net [[block] findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver NULL
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    if {[$iterm isOutputSignal]} {
      set driver [list $ix $iy]
    } elseif {[$iterm isInputSignal]} {
      incr x $ix
      incr y $iy
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads == 0} {
    return 0
  }
  lassign $driver dx dy
  set lx [expr {$x / $loads}]
  set ly [expr {$y / $loads}]
  if {[microns [expr {abs($lx - $dx) + abs($ly - $dy)}]] < $SLEW_SPLIT_LENGTH} {
    return 0
  }
  insert_buffer -buffer_cell $SLEW_BUFFER -net [get_nets $net_name] \
    -location [list [microns [expr {($dx + $lx) / 2}]] [microns [expr {($dy + $ly) / 2}]]] \
    -buffer_name eco_slew -net_name eco_slew
  return 1
}

# Nets into SRAM pins out in the field end in a long wire that no row
# lies near: their driver becomes the strongest buffer, or gets one beside
# it if it is a logic cell
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc strong_driver {net_name} {
  global SLEW_DRIVER
  set net [[block] findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || ![drives_macro $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $SLEW_DRIVER} {
      return 0
    }
    if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
      $inst swapMaster [[ord::get_db] findMaster $SLEW_DRIVER]
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $SLEW_DRIVER -net [get_nets $net_name] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_drive -net_name eco_drive
    }
    return 1
  }
  return 0
}

set split 0
set strengthened 0
foreach net_name [slew_nets] {
  if {[strong_driver $net_name]} {
    incr strengthened
  } else {
    incr split [halfway_buffer $net_name]
  }
}
puts "ECO slew nets split $split, drivers strengthened $strengthened"

# Port buffers stay: without -skip_buffer_removal the repair took 199 of
# them out
set held_ports [hold_port_buffers]
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_buffer_removal
release_cells $held_ports
repair_hold_listed 13_eco $ECO_HOLD_MARGIN

# Legalise and route the changed cells' nets
puts "ECO nets routed again [eco_reroute $before {} {} $OUT/13_eco.drc.rpt]"
filler_placement $FILL_CELLS
global_connect
check_placement

save_stage 13_eco
write_final_views

extract_corners 13_eco
report_corner_slacks 13_eco
