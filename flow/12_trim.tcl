# ==========================================================================
# 12_trim.tcl : skew-schedule trim on the routed parasitics
# ==========================================================================
# Reads 11_finish.odb and its extracted parasitics (11_finish.ss.spef,
# 11_finish.ff.spef). Writes 12_trim.odb/.def, each corner's parasitics
# (12_trim.ss.spef, 12_trim.ff.spef), the final views (final.def, final.v,
# final.gds), 12_trim.slack.rpt and 12_trim.schedule.rpt, the offsets of
# each scheduled group before and after the trim at both corners.
# The clock-tree stage sets the offsets on placement estimates; routing
# moves them by up to 0.45 ns. On the extracted wires this stage first
# sizes up clock drivers whose flops see too much slew; then each round
# times every scheduled group at ss and ff and steps the own buffer of
# each group that misses its window (less a guard) at either corner by
# one size (SCHEDULE_PIN_SIZES or SCHEDULE_CAPTURE_SIZES), or moves it,
# adds an extra cell ahead of it or removes it, as the clocking document,
# section 2.4, gives. A size step keeps the buffer's nets and their
# extracted wires, so the rounds time again without routing. Slew and
# load are then repaired with the scan-enable tree's case analysis lifted.
# Only the changed cells move, only the nets at their pins are routed
# again, the layout is saved and then extracted (the extraction drops the
# router's patches, so it comes last), and the groups are measured once
# more. The layout and views are written in any case; the stage then
# fails if any group misses its window on the new extraction.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 11_finish

dict for {corner rules} $CORNER_RULES {
  read_spef -corner $corner $OUT/11_finish.$corner.spef
}

# ==========================================================================
# Measure
# ==========================================================================
# Late arrival of the rising clock at a pin in one corner, from the
# timer's arrival report; a report that does not parse is an error. The
# pin's name comes last, so that mean_arrival can take the command.
proc corner_arrival {clock corner pin_name} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r \\S+:(\[-0-9.\]+)" $text -> late]} {
    error "no rising $clock arrival at $pin_name in corner $corner: $text"
  }
  return $late
}

# Scheduled groups by their own buffer: {buffer entry pins}. Each pin's
# own buffer is the driver of its net, placed there by the clock-tree
# stage. A capture group whose buffer the rounds removed (below) hangs on
# its clock gate and stays as it is; an SRAM pin without a buffer of its
# own is an error.
proc schedule_units {} {
  global SKEW_SCHEDULE
  array set units {}
  foreach entry $SKEW_SCHEDULE {
    lassign $entry name clock kind patterns target
    set pins [schedule_pins $kind $patterns]
    if {[llength $pins] == 0} {
      error "skew schedule $name: no pin found"
    }
    foreach iterm $pins {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || ($kind eq "macro" && ![string match sched_* [[$driver getInst] getName]])} {
        error "skew schedule $name: [pin_name $iterm] has no buffer of its own"
      }
      set buffer [[$driver getInst] getName]
      lappend units($buffer) [pin_name $iterm]
      set entry_of($buffer) $name
    }
  }
  set result {}
  foreach buffer [lsort [array names units]] {
    lappend result [list $buffer $entry_of($buffer) $units($buffer)]
  }
  return $result
}

proc entry_named {name} {
  global SKEW_SCHEDULE
  foreach entry $SKEW_SCHEDULE {
    if {[lindex $entry 0] eq $name} {
      return $entry
    }
  }
  error "no schedule entry $name"
}

# Offsets of every scheduled pin at both corners: a dict pin -> {ss ff}
proc measure_offsets {units} {
  global SKEW_SCHEDULE CORNERS
  array set scheduled {}
  foreach unit $units {
    foreach name [lindex $unit 2] {
      set scheduled($name) 1
    }
  }
  set offsets [dict create]
  foreach corner [dict keys $CORNERS] {
    foreach clock {mclk aclk} {
      set mean($clock,$corner) [mean_arrival $clock [array names scheduled] \
                                  [list corner_arrival $clock $corner]]
    }
  }
  foreach unit $units {
    lassign $unit buffer entry_name names
    set clock [lindex [entry_named $entry_name] 1]
    foreach name $names {
      foreach corner [dict keys $CORNERS] {
        dict set offsets $name $corner \
          [expr {[corner_arrival $clock $corner $name] - $mean($clock,$corner)}]
      }
    }
  }
  return $offsets
}

# Direction in which a unit must move: -1 earlier, +1 later, 0 none. A
# unit late at either corner moves earlier, one early moves later. One
# with pins on both sides of its window moves its mean offset at ss
# towards the aim at ss (clocking document, section 2.1), which brings ff
# along at a third of the step.
proc unit_direction {names offsets target {guard 0.0}} {
  global SCHEDULE_WINDOW SCHEDULE_TOLERANCE CORNERS
  set window [expr {$SCHEDULE_WINDOW - $guard}]
  set early 0
  set late 0
  set total 0.0
  foreach name $names {
    foreach corner [dict keys $CORNERS] {
      set offset [dict get $offsets $name $corner]
      if {$offset > $target + $window} {
        set late 1
      }
      if {$offset < $target - $window} {
        set early 1
      }
    }
    set total [expr {$total + [dict get $offsets $name ss]}]
  }
  if {$late && !$early} {
    return -1
  }
  if {$early && !$late} {
    return 1
  }
  set error [expr {$total / [llength $names] - [aim_at_ss $target]}]
  if {!$late || abs($error) <= $SCHEDULE_TOLERANCE} {
    return 0
  }
  return [expr {$error > 0 ? -1 : 1}]
}

# How far a unit's pins lie outside their window, worst pin and corner
proc unit_violation {names offsets target} {
  global SCHEDULE_WINDOW CORNERS
  set worst 0.0
  foreach name $names {
    foreach corner [dict keys $CORNERS] {
      set outside [expr {abs([dict get $offsets $name $corner] - $target) - $SCHEDULE_WINDOW}]
      set worst [expr {max($worst, $outside)}]
    }
  }
  return $worst
}

# The size that a unit's own buffer has now
proc unit_master {buffer_name} {
  return [[[[block] findInst $buffer_name] getMaster] getName]
}

# An extra cell ahead of a group's own buffer, beside it, for a delay that
# the group's ladder lacks
proc add_extra {buffer_name entry_name} {
  global SCHEDULE_PIN_EXTRA SCHEDULE_CAPTURE_EXTRA
  set cell [expr {[lindex [entry_named $entry_name] 2] eq "macro" ? $SCHEDULE_PIN_EXTRA : $SCHEDULE_CAPTURE_EXTRA}]
  set inst [[block] findInst $buffer_name]
  lassign [$inst getLocation] x y
  set extra [insert_buffer -buffer_cell $cell \
               -load_pins [get_pins [pin_name [first_input $inst]]] \
               -location [list [microns $x] [microns $y]] \
               -buffer_name trim_extra -net_name trim_extra]
  return [get_full_name $extra]
}

# Extra cells a unit has taken so far
proc extra_count {buffer_name} {
  global extra
  if {![info exists extra($buffer_name)]} {
    return 0
  }
  return [llength $extra($buffer_name)]
}

# Range of a unit's offsets at one corner, for the log
proc unit_range {names offsets corner} {
  set values [lsort -real [lmap name $names {dict get $offsets $name $corner}]]
  return [format "%+.3f to %+.3f" [lindex $values 0] [lindex $values end]]
}

# One line a group: the range of its pins' offsets at each corner
proc offset_table {units offsets} {
  global SKEW_SCHEDULE CORNERS SCHEDULE_WINDOW
  set lines {}
  foreach entry $SKEW_SCHEDULE {
    lassign $entry name clock kind patterns target
    set ranges {}
    set met 1
    foreach corner [dict keys $CORNERS] {
      set values {}
      foreach unit $units {
        if {[lindex $unit 1] ne $name} {
          continue
        }
        foreach pin [lindex $unit 2] {
          lappend values [dict get $offsets $pin $corner]
        }
      }
      set values [lsort -real $values]
      set low [lindex $values 0]
      set high [lindex $values end]
      if {$low < $target - $SCHEDULE_WINDOW || $high > $target + $SCHEDULE_WINDOW} {
        set met 0
      }
      lappend ranges [format "%s %+.3f to %+.3f" $corner $low $high]
    }
    lappend lines [format "%-16s %-5s target %+.2f  %s  %s" $name $clock $target \
                     [join $ranges "  "] [expr {$met ? "met" : "MISSED"}]]
  }
  return $lines
}

# ==========================================================================
# Step and route again
# ==========================================================================
# The sizes run from the latest to the earliest: a step earlier is one up
proc step_unit {buffer_name entry_name direction} {
  global slew_floor
  if {![string match sched_* $buffer_name]} {
    return 0
  }
  set sizes [size_list [lindex [entry_named $entry_name] 2]]
  set inst [[block] findInst $buffer_name]
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$index < 0} {
    error "$buffer_name is a [[$inst getMaster] getName], not one of the schedule's sizes"
  }
  set next [expr {$index - $direction}]
  if {$next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  if {[info exists slew_floor($buffer_name)] && $next < [lsearch -exact $sizes $slew_floor($buffer_name)]} {
    return 0
  }
  # The timer's own replacement, so that the next round sees the new size
  set from [lindex $sizes $index]
  replace_cell $buffer_name [lindex $sizes $next]
  if {![pin_slew_ok $buffer_name $entry_name]} {
    replace_cell $buffer_name $from
    return 0
  }
  return 1
}

# Slew at a unit's pins: an SRAM pin unit's against TRIM_PIN_SLEW, a
# capture group's flops against TRIM_CAPTURE_SLEW. A capture group's
# clkbuf_4 a long wire from its flops gave 203 ps at tt against sign-off's
# 150 ps (run r97's first trim). For SRAM pins the delay cells
# pass a slow edge, and a delay cell a long wire away from its pin (a
# north face, before outline 1.1 had rows north of the field) gave
# 1.59 ns at ss against the 1.5 ns limit (run r91)
proc pin_slew_ok {buffer_name entry_name} {
  global TRIM_PIN_SLEW TRIM_CAPTURE_SLEW units
  set limit [expr {[lindex [entry_named $entry_name] 2] eq "macro" ? $TRIM_PIN_SLEW : $TRIM_CAPTURE_SLEW}]
  foreach name [lindex [lsearch -inline -index 0 $units $buffer_name] 2] {
    if {[get_property [get_pins $name] slew_max_rise] > $limit} {
      return 0
    }
  }
  return 1
}

# A capture group's buffer that is late with no size left moves to the
# net above its own, and takes the middle size again. Returns 1 if moved.
# An SRAM pin's branch moves only where TRIM_SRAM_PIN_MOVES allows (outline
# 1.1): up to the net above its tap, and beside that net's driver, as the
# clock-tree stage moves it, so that no tree net carries its long wire.
proc move_unit_up {buffer_name entry_name} {
  global moved_cells moved_nets TRIM_SRAM_PIN_MOVES
  if {![string match sched_* $buffer_name]} {
    return 0
  }
  if {[lindex [entry_named $entry_name] 2] eq "macro"} {
    return [expr {$TRIM_SRAM_PIN_MOVES ? [move_branch_up $buffer_name] : 0}]
  }
  set inst [[block] findInst $buffer_name]
  set input [first_input $inst]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set parent [[first_input [$driver getInst]] getNet]
  lappend moved_nets [[$input getNet] getName]
  $input disconnect
  $input connect $parent
  set sizes [size_list [lindex [entry_named $entry_name] 2]]
  replace_cell $buffer_name [lindex $sizes [expr {[llength $sizes] / 2}]]
  lappend moved_cells $buffer_name
  return 1
}

proc move_branch_up {buffer_name} {
  global moved_cells moved_nets
  set branch_driver [net_driver [[first_input [[block] findInst $buffer_name]] getNet]]
  if {$branch_driver eq "NULL"} {
    return 0
  }
  set branch [$branch_driver getInst]
  set tap_driver [net_driver [[first_input $branch] getNet]]
  if {$tap_driver eq "NULL" || ![string match *clkbuf* [[[$tap_driver getInst] getMaster] getName]]} {
    return 0
  }
  set tap [$tap_driver getInst]
  set parent [[first_input $tap] getNet]
  set input [first_input $branch]
  lappend moved_nets [[$input getNet] getName] [[$branch_driver getNet] getName]
  $input disconnect
  $input connect $parent
  lassign [$tap getLocation] x y
  $branch setLocation $x $y
  lappend moved_cells [$branch getName]
  return 1
}

# A capture group late at its strongest size behind a clock gate, which it
# cannot move past, loses its own buffer and hangs on the gate (r74: one
# group behind a gate copy stayed at +0.28 ns against a window to +0.25).
# Returns 1 if removed.
proc bypass_unit {buffer_name entry_name} {
  global moved_cells CLOCK_GATE_CELLS
  if {[lindex [entry_named $entry_name] 2] ne "capture" || ![string match sched_* $buffer_name]} {
    return 0
  }
  set driver [net_driver [[first_input [[block] findInst $buffer_name]] getNet]]
  if {$driver eq "NULL" || ![matches_any [[[$driver getInst] getMaster] getName] $CLOCK_GATE_CELLS]} {
    return 0
  }
  lappend moved_cells [[$driver getInst] getName]
  remove_buffers $buffer_name
  return 1
}

# Units that miss, with their direction: {buffer entry direction}
proc missing_units {units offsets {guard 0.0}} {
  set misses {}
  foreach unit $units {
    lassign $unit buffer entry_name names
    set target [lindex [entry_named $entry_name] 4]
    set direction [unit_direction $names $offsets $target $guard]
    if {$direction != 0} {
      lappend misses [list $buffer $entry_name $direction]
    }
  }
  return $misses
}

proc write_table {units offsets when report} {
  foreach line [offset_table $units $offsets] {
    puts "TRIM $when $line"
    puts $report "$when $line"
  }
}

# ==========================================================================
# Rounds on the extracted wires
# ==========================================================================
set units [schedule_units]
set offsets [measure_offsets $units]
set report [open $OUT/12_trim.schedule.rpt w]
write_table $units $offsets before $report

remove_fillers
set states [cell_states]
set moved_cells {}
set moved_nets {}
set bypassed 0

# ==========================================================================
# Clock-pin slew on the extracted wires
# ==========================================================================
# Sign-off holds the flops' clock pins to 150 ps of slew at tt, which is
# about 0.26 ns at ss here (r70: 0.289 ns at ss where tt gave 0.167 ns). A
# clock driver whose flops see more than CLOCK_PIN_SLEW at ss takes the
# next size in CLOCK_DRIVER_SIZES; one at its largest size gets a copy
# beside the farther half of its flops. This comes ahead of the rounds,
# and a group's buffer resized here is not stepped below that size.
proc slow_clock_drivers {limit} {
  array set sinks {}
  array set slow {}
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    lappend sinks($name) $iterm
    if {[get_property [get_pins [pin_name $iterm]] slew_max_rise] > $limit} {
      set slow($name) 1
    }
  }
  set result {}
  foreach name [lsort [array names slow]] {
    lappend result [list $name $sinks($name)]
  }
  return $result
}

# The farther half of a driver's sinks, by distance from the driver
proc farther_half {driver sinks} {
  lassign [$driver getLocation] dx dy
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  return [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
}

# Returns {resized copied}; copies are numbered across passes
set copy_count 0
proc repair_clock_pin_slew {pass} {
  global CLOCK_PIN_SLEW CLOCK_DRIVER_SIZES TRIM_PIN_BUFFER slew_floor moved_cells copy_count
  set resized 0
  set copied 0
  foreach entry [slow_clock_drivers $CLOCK_PIN_SLEW] {
    lassign $entry name sinks
    set driver [[block] findInst $name]
    set master [[$driver getMaster] getName]
    if {[dict exists $CLOCK_DRIVER_SIZES $master]} {
      replace_cell $name [dict get $CLOCK_DRIVER_SIZES $master]
      set slew_floor($name) [dict get $CLOCK_DRIVER_SIZES $master]
      incr resized
    } elseif {$TRIM_PIN_BUFFER ne "" && $pass > 1} {
      incr copied [buffer_slow_pins $driver $sinks]
    } elseif {[llength $sinks] > 1} {
      copy_driver $driver trim_copy_$copy_count [farther_half $driver $sinks]
      incr copy_count
      incr copied
    }
    lappend moved_cells $name
  }
  return [list $resized $copied]
}

# A driver at its largest size whose flops are still over the bound in a
# pass after the first: each such flop behind a clock gate gets a copy of
# the gate of its own beside it, and any other a buffer (TRIM_PIN_BUFFER,
# outline 1.1). Copies beside the farther half of a gate's flops left two
# flops 150 um apart on one copy, at 0.287 ns of slew at ss, through three
# passes (run r97); buffers in the first pass, for 82 flops, left 0.69 ns
# of mclk skew. A buffer behind a gate adds a stage of about 0.32 ns at
# ss, and those flops set mclk's skew and insertion delay on revision B's
# first layout (3.40 ns against 3.30 for the rest, run record 012); a gate
# copy with one flop arrives with its siblings. Returns the cells added.
proc buffer_slow_pins {driver sinks} {
  global TRIM_PIN_BUFFER CLOCK_PIN_SLEW CLOCK_GATE_CELLS copy_count
  set gate [matches_any [[$driver getMaster] getName] $CLOCK_GATE_CELLS]
  set added 0
  foreach iterm $sinks {
    set name [pin_name $iterm]
    if {[get_property [get_pins $name] slew_max_rise] <= $CLOCK_PIN_SLEW} {
      continue
    }
    if {$gate} {
      copy_driver $driver trim_copy_$copy_count [list $iterm]
      incr copy_count
    } else {
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $TRIM_PIN_BUFFER -load_pins [get_pins $name] \
        -location [list [microns $x] [microns $y]] -buffer_name trim_pin_buffer -net_name trim_pin_buffer
    }
    incr added
  }
  return $added
}

lassign [repair_clock_pin_slew 1] resized copied
puts "TRIM clock-pin slew: $resized drivers resized, $copied copied"

# SRAM clock pins over TRIM_PIN_SLEW: their buffer takes faster sizes until
# the pins are within it, and is not stepped slower afterwards
set pin_resized 0
foreach unit $units {
  lassign $unit buffer entry_name names
  if {[lindex [entry_named $entry_name] 2] ne "macro" || ![string match sched_* $buffer]} {
    continue
  }
  set sizes [size_list macro]
  while {![pin_slew_ok $buffer $entry_name]} {
    set index [lsearch -exact $sizes [unit_master $buffer]]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      break
    }
    replace_cell $buffer [lindex $sizes [expr {$index + 1}]]
    set slew_floor($buffer) [unit_master $buffer]
    lappend moved_cells $buffer
    incr pin_resized
  }
}
puts "TRIM SRAM clock-pin slew: $pin_resized steps"
if {$pin_resized > 0} {
  set resized [expr {$resized + $pin_resized}]
}

# ==========================================================================
# Domain balance on the extracted wires
# ==========================================================================
# The clock-tree stage balances the trunk's and the graft's subtrees on
# estimates, which on outline 1.1 left 0.65 to 0.8 ns of skew at ss and
# the latest flops 0.02 ns over the insertion limit (runs r81, r82). For
# each clock of TRIM_BALANCE_CLOCKS, on the extracted wires at ss: a pad
# on the port net or behind the trunk gate goes where the latest flops
# lie beyond TRIM_INSERTION_AIM; then each subtree that holds flops
# earlier than the latest by more than TRIM_SKEW_AIM is delayed, by a
# slower size of its pad or a new pad at its input, unless that would
# make it the latest.
proc unscheduled_arrivals {clock units} {
  array set scheduled {}
  foreach unit $units {
    foreach name [lindex $unit 2] {
      set scheduled($name) 1
    }
  }
  set arrivals [dict create]
  foreach name [clock_flop_pins $clock] {
    if {![info exists scheduled($name)]} {
      dict set arrivals $name [corner_arrival $clock ss $name]
    }
  }
  return $arrivals
}

# Flops below a clock pin's cell, through clock buffers and gates
proc flops_below {inst} {
  return [clock_tree_pins [output_nets $inst]]
}

# Range {earliest latest} of the named flops that have an arrival
proc arrival_range {names arrivals} {
  set low 1e9
  set high -1e9
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set value [dict get $arrivals $name]
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
  }
  return [list $low $high]
}

# Subtree inputs: the clock pins of the cells that the trunk's and the
# graft's lowest drivers drive
proc subtree_inputs {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![string match trunk_*_drv1_* [$inst getName]]} {
      continue
    }
    foreach load [input_loads $inst] {
      lappend pins [pin_name $load]
    }
  }
  return $pins
}

# The cell of a pin named inst/PIN
proc pin_inst {pin_name} {
  return [[block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
}

# A pad ahead of the latest flops goes; its loads' nets and its input net
# are routed again
proc remove_pad {pad_name} {
  global moved_cells moved_nets
  set pad [[block] findInst $pad_name]
  lappend moved_nets [[[first_input $pad] getNet] getName]
  foreach load [input_loads $pad] {
    lappend moved_cells [[$load getInst] getName]
  }
  remove_buffers $pad_name
}

# One step later for a subtree: its pad one size slower, or a new pad.
# Returns the subtree's input pin, the new pad's if one was added.
proc delay_subtree {pin_name} {
  global TRIM_PAD_SIZES trim_pads
  set pin [get_pins $pin_name]
  set inst [pin_inst $pin_name]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $TRIM_PAD_SIZES $master]
  if {[string match *_pad* [$inst getName]] && $index >= 0 && $index < [llength $TRIM_PAD_SIZES] - 1} {
    replace_cell [$inst getName] [lindex $TRIM_PAD_SIZES [expr {$index + 1}]]
    return $pin_name
  }
  lassign [$inst getLocation] x y
  set pad [insert_buffer -buffer_cell [lindex $TRIM_PAD_SIZES 0] -load_pins $pin \
             -location [list [microns $x] [microns $y]] -buffer_name trim_pad -net_name trim_pad]
  incr trim_pads
  return [pin_name [first_input [[block] findInst [get_full_name $pad]]]]
}

# One step earlier for a subtree that holds the latest flops: its pad one
# size faster, or, at the fastest, the pad taken out. Returns the
# subtree's input pin, the next cell's once the pad is gone; "" if the
# subtree has no pad to change. The caller hastens only a subtree whose
# earliest flop stays a step above the domain's earliest: a subtree's own
# spread had taken the earliest flop 0.21 ns lower (run r97).
proc hasten_subtree {pin_name} {
  global TRIM_PAD_SIZES
  set inst [pin_inst $pin_name]
  if {![string match *_pad* [$inst getName]]} {
    return ""
  }
  set index [lsearch -exact $TRIM_PAD_SIZES [[$inst getMaster] getName]]
  if {$index > 0} {
    replace_cell [$inst getName] [lindex $TRIM_PAD_SIZES [expr {$index - 1}]]
    return $pin_name
  }
  # The pad goes only where it drives one pin, which takes its place
  set loads [input_loads $inst]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [pin_name [lindex $loads 0]]
  remove_pad [$inst getName]
  return $next
}

# Worst setup slack of the paths that the flops launch, or worst hold
# slack of the paths that they capture ("max" or "min")
proc flops_slack {clock_pins check} {
  set worst 1e9
  foreach name $clock_pins {
    set inst [pin_inst $name]
    foreach iterm [$inst getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || $mterm eq "CLK"} {
        continue
      }
      if {$check eq "max" && [$iterm isOutputSignal] || $check eq "min" && [$iterm isInputSignal]} {
        set slack [get_property [get_pins [pin_name $iterm]] slack_$check]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# The balance of one clock: pads ahead of the latest flops go, then each
# round hastens the subtrees that hold the latest flops while the domain
# is over its aims, and delays those that hold flops earlier than the
# latest by more than TRIM_SKEW_AIM. A subtree is delayed only while its
# flops launch no path with less setup slack than a step and
# TRIM_SLACK_GUARD, and hastened only while they capture none with less
# hold slack than the guard, so that the balance does not spend the
# paths' slack.
proc balance_clock {clock units} {
  global TRIM_INSERTION_AIM TRIM_SKEW_AIM TRIM_BALANCE_ROUNDS TRIM_PAD_STEP TRIM_SLACK_GUARD
  set arrivals [unscheduled_arrivals $clock $units]
  lassign [arrival_range [dict keys $arrivals] $arrivals] low high
  puts [format "TRIM balance %s before: %.3f to %.3f ns, skew %.3f ns" $clock $low $high [expr {$high - $low}]]

  foreach pad_pattern {clock_pad* trunk_pad*} {
    if {$high <= $TRIM_INSERTION_AIM} {
      break
    }
    foreach inst [[block] getInsts] {
      if {![string match $pad_pattern [$inst getName]]} {
        continue
      }
      if {[lindex [arrival_range [flops_below $inst] $arrivals] 1] < $high - 1e-6} {
        continue
      }
      puts "TRIM balance $clock removes [$inst getName] ahead of the latest flops"
      remove_pad [$inst getName]
      set arrivals [unscheduled_arrivals $clock $units]
      lassign [arrival_range [dict keys $arrivals] $arrivals] low high
      break
    }
  }

  set subtrees {}
  foreach pin_name [subtree_inputs] {
    set below [flops_below [pin_inst $pin_name]]
    if {[llength $below] > 0 && [clock_of_pin $pin_name] eq $clock} {
      lappend subtrees [list $pin_name $below]
    }
  }
  for {set round 1} {$round <= $TRIM_BALANCE_ROUNDS} {incr round} {
    set late [expr {$high > $TRIM_INSERTION_AIM || $high - $low > $TRIM_SKEW_AIM}]
    if {!$late} {
      break
    }
    set hastened 0
    set delayed 0
    set next_subtrees {}
    foreach subtree $subtrees {
      lassign $subtree pin_name below
      lassign [arrival_range $below $arrivals] first last
      if {$last > $high - 0.02 && $first - $TRIM_PAD_STEP > $low
          && [flops_slack $below min] > $TRIM_SLACK_GUARD} {
        set faster [hasten_subtree $pin_name]
        if {$faster ne ""} {
          set pin_name $faster
          incr hastened
        }
      } elseif {$first < $high - $TRIM_SKEW_AIM && $last + $TRIM_PAD_STEP < $high
                && [flops_slack $below max] > $TRIM_PAD_STEP + $TRIM_SLACK_GUARD} {
        set pin_name [delay_subtree $pin_name]
        incr delayed
      }
      lappend next_subtrees [list $pin_name $below]
    }
    set subtrees $next_subtrees
    set arrivals [unscheduled_arrivals $clock $units]
    lassign [arrival_range [dict keys $arrivals] $arrivals] low high
    puts [format "TRIM balance %s round %d: %d hastened, %d delayed, %.3f to %.3f ns, skew %.3f ns" \
            $clock $round $hastened $delayed $low $high [expr {$high - $low}]]
    if {$hastened + $delayed == 0} {
      break
    }
  }
}

# ==========================================================================
# Passes: rounds, route, extraction
# ==========================================================================
# Each pass steps the groups on the extracted wires, routes the changed
# nets and extracts again. A pass after the first starts from the new
# extraction: on outline 1.1 the route moved capture groups by up to
# 0.07 ns, out of their windows (run r85). TRIM_PASSES bounds the passes.
set trim_pads 0
for {set pass 1} {1} {incr pass} {
  if {$pass > 1} {
    remove_fillers
    set states [cell_states]
    set moved_cells {}
    set moved_nets {}
    array unset best
    array unset last_direction
    puts "TRIM pass $pass on the new extraction"
    lassign [repair_clock_pin_slew $pass] pass_resized pass_copied
    puts "TRIM clock-pin slew: $pass_resized drivers resized, $pass_copied copied"
  }
  foreach clock $TRIM_BALANCE_CLOCKS {
    balance_clock $clock $units
  }
  if {[llength $TRIM_BALANCE_CLOCKS] > 0 || ($pass == 1 && $resized + $copied > 0)} {
    set offsets [measure_offsets $units]
  }

  set stepped_total 0
  for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
    set misses [missing_units $units $offsets $TRIM_GUARD]
    if {[llength $misses] == 0} {
      break
    }
    set stepped 0
    foreach miss $misses {
      lassign $miss buffer entry_name direction
      set from [unit_master $buffer]
      set action ""
      set names [lindex [lsearch -inline -index 0 $units $buffer] 2]
      set target [lindex [entry_named $entry_name] 4]
      set violation [unit_violation $names $offsets $target]
      if {![info exists best($buffer)] || $violation < [lindex $best($buffer) 0]} {
        set best($buffer) [list $violation [unit_master $buffer]]
      }
      set kind [lindex [entry_named $entry_name] 2]
      if {[info exists last_direction($buffer)] && $last_direction($buffer) == -$direction} {
        # A swing between two sizes, each outside the window: the step
        # between them is too coarse. An SRAM pin's unit takes the faster of
        # the two with an extra cell ahead of it, up to TRIM_EXTRA_LIMIT
        # extra cells; else it stays.
        if {[extra_count $buffer] < $TRIM_EXTRA_LIMIT && $kind eq "macro"} {
          if {$direction < 0} {
            step_unit $buffer $entry_name $direction
          }
          lappend extra($buffer) [add_extra $buffer $entry_name]
          set action "to [unit_master $buffer] after an extra cell"
          set last_direction($buffer) 0
        }
      } elseif {[step_unit $buffer $entry_name $direction]} {
        set action "to [unit_master $buffer]"
      } elseif {$direction < 0 && [move_unit_up $buffer $entry_name]} {
        set action "up a level"
      } elseif {$direction < 0 && [bypass_unit $buffer $entry_name]} {
        set action "removed: the group hangs on its clock gate"
        set bypassed 1
      } elseif {$direction > 0 && [extra_count $buffer] < $TRIM_EXTRA_LIMIT \
                  && ($kind eq "capture" || $TRIM_SRAM_PIN_MOVES)} {
        # Early at its weakest size: an extra cell ahead of its buffer
        lappend extra($buffer) [add_extra $buffer $entry_name]
        set action "after an extra cell"
      }
      puts [format "TRIM round %d %s %s %s (ss %s, ff %s)" $round $buffer $from \
              [expr {$action eq "" ? "has no step left" : $action}] \
              [unit_range $names $offsets ss] [unit_range $names $offsets ff]]
      if {$action ne ""} {
        # After a move or an extra cell the ladder starts again, and the
        # sizes seen before no longer compare
        set fresh [expr {$action eq "up a level" || [string match *extra* $action]}]
        set last_direction($buffer) [expr {$fresh ? 0 : $direction}]
        if {$fresh} {
          unset -nocomplain best($buffer)
        }
        incr stepped
      }
    }
    puts "TRIM round $round: [llength $misses] groups miss, $stepped buffers stepped"
    if {$stepped == 0} {
      break
    }
    incr stepped_total $stepped
    if {$bypassed} {
      set units [schedule_units]
      set bypassed 0
    }
    set offsets [measure_offsets $units]
  }
  # A unit still outside its window takes the sizes with which it came
  # nearest
  set restored 0
  foreach miss [missing_units $units $offsets $TRIM_GUARD] {
    lassign $miss buffer entry_name direction
    set names [lindex [lsearch -inline -index 0 $units $buffer] 2]
    set target [lindex [entry_named $entry_name] 4]
    if {![info exists best($buffer)] || [unit_violation $names $offsets $target] <= [lindex $best($buffer) 0]} {
      continue
    }
    replace_cell $buffer [lindex $best($buffer) 1]
    incr restored
  }
  if {$restored > 0} {
    puts "TRIM $restored groups back to the sizes that came nearest"
    set offsets [measure_offsets $units]
  }
  write_table $units $offsets "trimmed" $report
  if {[llength [missing_units $units $offsets]] > 0} {
    puts "TRIM rounds ended with groups outside their windows (no size left, or $TRIM_ROUNDS rounds)"
  }

  # Electrical repair on the extracted wires, in the first pass. The
  # scan-enable tree, held by case analysis, is repaired on placement
  # estimates in stages 6 and 8; on the routed wires with their antenna
  # diodes its leaves reached 1.69 ns of slew (r68). Slew and load are
  # repaired here on the extracted parasitics, with the case analysis
  # lifted. The SRAM outputs stay: no buffer mends their pin limit, and
  # buffers far off only cost routes (run record 006).
  if {$pass == 1} {
    hold_macro_outputs
    free_case_ports
    set_max_fanout $REPAIR_MAX_FANOUT [current_design]
    repair_design -case_ports
    restore_case_ports
  }

  # Route, extract, measure; the last pass saves before it extracts
  global_route -start_incremental
  puts "TRIM nets routed again [eco_reroute $states $moved_cells $moved_nets $OUT/12_trim.drc.rpt]"
  filler_placement $FILL_CELLS
  global_connect
  check_placement
  set last [expr {$pass >= $TRIM_PASSES}]
  if {$last} {
    save_stage 12_trim
    write_final_views
  }
  extract_corners 12_trim
  set offsets [measure_offsets $units]
  write_table $units $offsets after $report
  if {$last} {
    break
  }
  # Another pass while a group misses or a clock pin is over the slew
  # bound: a gate copy of the first pass, legalised 100 um from its
  # flops, gave 162 ps at tt against sign-off's 150 ps (run r97)
  set slow [llength [slow_clock_drivers $CLOCK_PIN_SLEW]]
  if {$slow > 0} {
    puts "TRIM $slow clock drivers over the clock-pin slew bound on the new extraction"
  }
  # and while a balanced domain's skew is over its aim by more than 0.1 ns
  set wide 0
  foreach clock $TRIM_BALANCE_CLOCKS {
    set arrivals [unscheduled_arrivals $clock $units]
    lassign [arrival_range [dict keys $arrivals] $arrivals] low high
    puts [format "TRIM balance %s on the new extraction: %.3f to %.3f ns, skew %.3f ns" \
            $clock $low $high [expr {$high - $low}]]
    if {$high - $low > $TRIM_SKEW_AIM + 0.1} {
      incr wide
    }
  }
  if {[llength [missing_units $units $offsets]] == 0 && $slow == 0 && $wide == 0} {
    save_stage 12_trim
    write_final_views
    break
  }
}
close $report
report_corner_slacks 12_trim

if {[llength [missing_units $units $offsets]] > 0} {
  puts "TRIM FAIL: groups outside their windows on the new extraction"
  exit 1
}
puts "TRIM PASS"
