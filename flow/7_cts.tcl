# ==========================================================================
# 7_cts.tcl : clock trees and the scheduled skew offsets
# ==========================================================================
# Reads 6_place_detail.odb. Writes 7_cts.odb/.def and 7_cts.schedule.rpt,
# the offset of each scheduled group against its target at ss. The trees
# are built for the flops with bounded skew, the SRAM clock pins held out.
# The offsets of the skew schedule are then made by hanging each scheduled
# group (one SRAM clock pin, or the capture flops of one leaf net) on the
# tree net of the right arrival near it, through a buffer of its own
# (insert_buffer -load_pins), ahead of timing repair.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 6_place_detail

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
estimate_parasitics -placement

# ==========================================================================
# Trees
# ==========================================================================
# The SRAM clock pins stand far out in the field. Balanced with the flops,
# they set the latency of the whole domain, so they wait for the schedule.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# One inferred gate often clocks registers spread over a band, and the
# deep tree behind it set the latency of the whole domain. The router's
# own option that copies such gates comes from the make include.
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -apply_ndr $CTS_NDR \
  -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER {*}[router_args CTS]
detailed_placement

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# Port budgets follow the mean arrival once the tree stands
read_sdc $SDC_FILE
estimate_parasitics -placement

# ==========================================================================
# Balance
# ==========================================================================
# The builder can leave one side of a tree late: the dclk tree along the
# north band arrived 1.3 ns later at its east end than at its west end.
# Each leaf net whose flops arrive earlier than the clock's late leaves by
# more than the window gets delay buffers behind its driver.
proc leaf_arrivals {clock} {
  array set total {}
  array set count {}
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set name [pin_name $pin]
    if {[clock_of_pin $name] ne $clock} {
      continue
    }
    set net [[$pin getNet] getName]
    if {![info exists total($net)]} {
      set total($net) 0.0
      set count($net) 0
    }
    set total($net) [expr {$total($net) + [arrival $name]}]
    incr count($net)
  }
  set leaves {}
  foreach net [array names total] {
    lappend leaves [list $net [expr {$total($net) / $count($net)}]]
  }
  return $leaves
}

# The aim is the leaf at the 90th percentile, so that one late leaf does
# not pull the whole tree after it
set balance_buffers 0
foreach clock $BALANCE_CLOCKS {
  set leaves [lsort -real -index 1 [leaf_arrivals $clock]]
  set latest [lindex $leaves [expr {int(0.9 * ([llength $leaves] - 1))}] 1]
  foreach leaf $leaves {
    lassign $leaf net_name leaf_arrival
    set missing [expr {$latest - $BALANCE_WINDOW / 2.0 - $leaf_arrival}]
    if {$latest - $leaf_arrival <= $BALANCE_WINDOW} {
      continue
    }
    set steps [expr {int(ceil($missing / $BALANCE_STEP))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $BALANCE_BUFFER -net [get_nets $net_name] \
        -buffer_name balance_$clock -net_name balance_$clock
      incr balance_buffers
    }
  }
}
puts "BALANCE buffers $balance_buffers"
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Schedule: taps
# ==========================================================================
proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc is_tree_buffer {inst} {
  return [string match *clkbuf* [[$inst getMaster] getName]]
}

# Top net of the tree that a clock pin hangs on: the output of its gate,
# or the root net under the port
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return $net
    }
    set net [[first_input [$driver getInst]] getNet]
  }
}

proc tap_entry {net} {
  set driver [net_driver $net]
  lassign [[$driver getInst] getLocation] x y
  return [list $net [arrival [pin_name $driver]] [microns $x] [microns $y]]
}

# Taps from a leaf net up to the root: {net arrival x y} each
proc chain_taps {leaf} {
  set taps {}
  set net $leaf
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $taps
    }
    lappend taps [tap_entry $net]
    if {![is_tree_buffer [$driver getInst]]} {
      return $taps
    }
    set net [[first_input [$driver getInst]] getNet]
  }
}

# Leaf nets of the tree below a root: those that clock a flop
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_tree_buffer $inst]} {
          lappend next [buffer_output_net $inst]
        } elseif {[is_flop $inst] && [lsearch -exact $leaves $net] < 0} {
          lappend leaves $net
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# The leaf whose driver stands nearest a place
proc nearest_leaf {leaves place} {
  lassign $place px py
  set best NULL
  set best_distance 1e9
  foreach net $leaves {
    lassign [tap_entry $net] net_name arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $iterms]
  return [list [microns [expr {$x / $n}]] [microns [expr {$y / $n}]]]
}

# Index of the tap whose arrival, plus the group's buffer and wire, comes
# nearest the aim
proc best_tap {taps place aim} {
  global SCHEDULE_BUFFER_DELAY SCHEDULE_WIRE_DELAY
  lassign $place px py
  set best 0
  set best_miss 1e9
  set index 0
  foreach tap $taps {
    lassign $tap net net_arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set predicted [expr {$net_arrival + $SCHEDULE_BUFFER_DELAY + $SCHEDULE_WIRE_DELAY * $distance}]
    set miss [expr {abs($predicted - $aim)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $index
    }
    incr index
  }
  return $best
}

# The buffer stands at its group, or, for an SRAM pin out in the field,
# at the tap's driver: the buffer then drives the long wire alone, and the
# tap's other sinks keep their arrival.
proc hang_group {group_name iterms tap cell at_tap} {
  set place [centroid $iterms]
  if {$at_tap} {
    lassign [tap_entry $tap] net arrival x y
    set place [list $x $y]
  }
  set names {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
    lappend names [pin_name $iterm]
  }
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
            -location $place -buffer_name sched_${group_name} \
            -net_name sched_${group_name}]
}

# Groups of one entry: each SRAM pin alone, capture flops by leaf net
proc schedule_groups {kind iterms} {
  if {$kind eq "macro"} {
    set groups {}
    foreach iterm $iterms {
      lappend groups [list $iterm]
    }
    return $groups
  }
  array set by_net {}
  foreach iterm $iterms {
    lappend by_net([[$iterm getNet] getName]) $iterm
  }
  set groups {}
  foreach net [lsort [array names by_net]] {
    lappend groups $by_net($net)
  }
  return $groups
}

# ==========================================================================
# Schedule: hang the groups
# ==========================================================================
# Each offset is aimed at ss as target / SCHEDULE_CORNER_SHARE, so that it
# lies midway between the corners: a buffered offset at ff is about half
# that at ss.
array set entry_pins {}
set scheduled_names {}
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  set pins [schedule_pins $kind $patterns]
  if {[llength $pins] == 0} {
    error "skew schedule $name: no pin found"
  }
  set entry_pins($name) $pins
  foreach iterm $pins {
    lappend scheduled_names [pin_name $iterm]
  }
}

array set mean {}
foreach clock {mclk aclk dclk} {
  set mean($clock) [mean_arrival $clock $scheduled_names]
}

# Each group may hang on its own leaf net or a net above it. An SRAM pin,
# held out of the tree, takes the leaf nearest to it.
array set root_leaves {}
set count 0
set hung {}
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  foreach group [schedule_groups $kind $entry_pins($name)] {
    set leaf [[lindex $group 0] getNet]
    if {$kind eq "macro"} {
      set root [tree_root [lindex $group 0]]
      if {![info exists root_leaves($root)]} {
        set root_leaves($root) [tree_leaves $root]
      }
      set leaf [nearest_leaf $root_leaves($root) [centroid $group]]
    }
    set taps [chain_taps $leaf]
    set aim [expr {$mean($clock) + $target / $SCHEDULE_CORNER_SHARE}]
    set index [best_tap $taps [centroid $group] $aim]
    set size [expr {[llength $SCHEDULE_SIZES] / 2}]
    set buffer [hang_group ${name}_$count $group [lindex $taps $index 0] \
                  [lindex $SCHEDULE_SIZES $size] [expr {$kind eq "macro"}]]
    lappend hung [list [get_full_name $buffer] $group $clock $target $taps $index $size \
                    [expr {$kind eq "macro"}]]
    incr count
  }
}
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Schedule: trim the buffers
# ==========================================================================
# Each round steps the buffer of every group that misses its aim at ss by
# one size, weaker for later and stronger for earlier (0.05 to 0.1 ns a
# size). Past the last size an SRAM pin's buffer moves, with its place,
# to the next tap up or down its branch. Capture groups keep their taps:
# moving them higher loaded the trunk, and the whole domain's latency rose
# by 2.7 ns.
proc mean_group_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival [pin_name $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# An SRAM pin's buffer moves to a new tap with it, beside the tap's driver
proc move_group {buffer_name tap size} {
  set buffer [[block] findInst $buffer_name]
  set input [first_input $buffer]
  $input disconnect
  $input connect $tap
  lassign [tap_entry $tap] net arrival x y
  $buffer setLocation [dbu $x] [dbu $y]
  resize_buffer $buffer_name $size
}

proc resize_buffer {buffer_name size} {
  global SCHEDULE_SIZES
  set buffer [[block] findInst $buffer_name]
  $buffer swapMaster [[ord::get_db] findMaster [lindex $SCHEDULE_SIZES $size]]
}

for {set round 0} {$round < $SCHEDULE_ROUNDS} {incr round} {
  foreach clock {mclk aclk dclk} {
    set mean($clock) [mean_arrival $clock $scheduled_names]
  }
  set stepped 0
  set next_hung {}
  foreach item $hung {
    lassign $item buffer_name group clock target taps index size at_tap
    set error [expr {[mean_group_arrival $group] - $mean($clock) - $target / $SCHEDULE_CORNER_SHARE}]
    set last [expr {[llength $SCHEDULE_SIZES] - 1}]
    set middle [expr {$last / 2}]
    if {$error < -$SCHEDULE_TOLERANCE && $size > 0} {
      incr size -1
      resize_buffer $buffer_name $size
      incr stepped
    } elseif {$error > $SCHEDULE_TOLERANCE && $size < $last} {
      incr size
      resize_buffer $buffer_name $size
      incr stepped
    } elseif {$at_tap && $error < -$SCHEDULE_TOLERANCE && $index > 0} {
      incr index -1
      set size $middle
      move_group $buffer_name [lindex $taps $index 0] $size
      incr stepped
    } elseif {$at_tap && $error > $SCHEDULE_TOLERANCE && $index < [llength $taps] - 1} {
      incr index
      set size $middle
      move_group $buffer_name [lindex $taps $index 0] $size
      incr stepped
    }
    lappend next_hung [list $buffer_name $group $clock $target $taps $index $size $at_tap]
  }
  set hung $next_hung
  puts "SCHEDULE round $round stepped $stepped groups"
  if {$stepped == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Schedule report
# ==========================================================================
set report [open $OUT/7_cts.schedule.rpt w]
foreach clock {mclk aclk dclk} {
  set mean($clock) [mean_arrival $clock $scheduled_names]
  puts $report [format "MEAN %-5s %.3f ns" $clock $mean($clock)]
}
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  set offsets {}
  foreach iterm $entry_pins($name) {
    lappend offsets [expr {[arrival [pin_name $iterm]] - $mean($clock)}]
  }
  set offsets [lsort -real $offsets]
  set line [format "OFFSET %-16s %-5s pins %4d target %+.2f ns at ss %+.3f to %+.3f ns" \
              $name $clock [llength $offsets] $target [lindex $offsets 0] [lindex $offsets end]]
  puts $line
  puts $report $line
}
foreach item $hung {
  lassign $item buffer_name group clock target taps index size at_tap
  set offset [expr {[mean_group_arrival $group] - $mean($clock)}]
  puts $report [format "GROUP %-32s pins %3d tap level %d of %d %-26s offset %+.3f ns target %+.2f" \
                  $buffer_name [llength $group] $index [llength $taps] \
                  [[[[block] findInst $buffer_name] getMaster] getName] $offset $target]
}
close $report

report_corner_slacks 7_cts
save_stage 7_cts
