# ==========================================================================
# eco_lib.tcl : procedures for a functional ECO on a routed layout
# ==========================================================================
# An ECO layout stage sources this file after flow/common.tcl, opens the
# routed database, applies a patch written by scripts/eco_cones.py and
# calls these procedures. ECO 1 (release 1.2, built from its own commit)
# used them in this order: add_patch_cells, add_scan_flops, reconnect_pins,
# seed_places, sweep_cells, place_new_cells, clock_new_flops, read_chains,
# join_chains and write_chains, then repair_patch and eco_reroute once on
# estimates and once more on the extracted wires, and write_cell_changes.
#
# The stage sets these globals first (the values of ECO 1):
#   ANCHOR_FANOUT     24                    pins   neighbour_centre
#   LEAF_REACHES      {150.0 300.0 600.0}   um     clock_new_flops
#   ECO_HOLD_MISSED   -0.001                ns     repair_patch

# ==========================================================================
# Logic: new nets, copied cones, new flops, changed register pins
# ==========================================================================
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the layout lacks"
  }
  return $net
}

proc attach {inst pins} {
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
}

# New nets and copied gates: returns the names of the cells added
proc add_patch_cells {nets cells} {
  foreach name $nets {
    odb::dbNet_create [block] $name
  }

  set added_cells {}
  foreach entry $cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    attach $inst $pins
    lappend added_cells $name
  }
  return $added_cells
}

# New registers become scan flops, as every flop of the layout. Their
# names join the list named by added_name; returns {inst clock_pin root}
# for each flop.
proc add_scan_flops {flops added_name} {
  global SCAN_MAP
  upvar $added_name added_cells
  array set twin $SCAN_MAP
  set new_flops {}
  foreach entry $flops {
    lassign $entry name master pins clock_pin root
    if {![info exists twin($master)]} {
      error "new register $name: $master has no scan twin"
    }
    set inst [odb::dbInst_create [block] [find_master $twin($master)] $name]
    attach $inst $pins
    lappend new_flops [list $inst $clock_pin $root]
    lappend added_cells $name
  }
  return $new_flops
}

proc reconnect_pins {pins} {
  foreach entry $pins {
    lassign $entry name pin net_name
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "patch names register $name, which the layout lacks"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
  }
}

# Swept cells: every output must have lost its last load but other swept
# cells
proc loaded {net swept_name} {
  upvar $swept_name swept
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![info exists swept([[$iterm getInst] getName])]} {
      return 1
    }
  }
  return 0
}

# Places of the swept cells that seed the new drivers of changed pins, as
# {new_cell location ...}. Read them before sweep_cells removes the cells.
proc seed_places {seeds} {
  array set seed_place {}
  foreach entry $seeds {
    lassign $entry name old_name
    set seed_place($name) [[[block] findInst $old_name] getLocation]
  }
  return [array get seed_place]
}

proc sweep_cells {names} {
  array set swept {}
  foreach name $names {
    set swept($name) 1
  }

  set dead_nets {}
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "patch sweeps $name, which the layout lacks"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[loaded $net swept]} {
          error "swept cell $name still drives [$net getName]"
        }
        lappend dead_nets $net
      }
    }
  }

  foreach name $names {
    odb::dbInst_destroy [[block] findInst $name]
  }
  foreach net $dead_nets {
    odb::dbNet_destroy $net
  }
}

# ==========================================================================
# Places: each new cell beside the placed cells that it connects to
# ==========================================================================
# A new cell that drives a changed register's pin takes the place of the
# swept cell that drove it, which the placer had put on the path; the
# others go to the centre of their placed neighbours.
# Nets of more than ANCHOR_FANOUT pins (reset, scan enable, port buffers'
# trees) say nothing about where a cell belongs, and are passed over.
proc neighbour_centre {inst placed_name} {
  global ANCHOR_FANOUT
  upvar $placed_name placed
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $ANCHOR_FANOUT} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![info exists placed([$neighbour getName])]} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Seeded cells first, then rounds of centres, each round placing the cells
# that have a placed neighbour
proc place_new_cells {added_cells seeds} {
  array set seed_place $seeds
  array set placed {}
  foreach inst [[block] getInsts] {
    if {[$inst isPlaced]} {
      set placed([$inst getName]) 1
    }
  }
  foreach name [array names seed_place] {
    set inst [[block] findInst $name]
    $inst setLocation {*}$seed_place($name)
    $inst setPlacementStatus PLACED
    set placed($name) 1
  }

  set waiting {}
  foreach name $added_cells {
    if {![info exists seed_place($name)]} {
      lappend waiting $name
    }
  }
  for {set round 0} {$round < 16 && [llength $waiting] > 0} {incr round} {
    set next {}
    set fixed {}
    foreach name $waiting {
      set inst [[block] findInst $name]
      set centre [neighbour_centre $inst placed]
      if {$centre eq {}} {
        lappend next $name
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      lappend fixed $name
    }
    foreach name $fixed {
      set placed($name) 1
    }
    set waiting $next
  }
  if {[llength $waiting] > 0} {
    error "no place found for [llength $waiting] new cells, such as [lindex $waiting 0]"
  }
}

# ==========================================================================
# New flops: clock leaf and scan chain
# ==========================================================================
# The clock comes from a leaf net of the flop's own tree that drives only
# flops of the same root with no gate between, near the flop, and whose
# flops arrive closest to the domain's mean at ss, so that the skew and
# the insertion delay stay where the clock report measured them.
proc ungated_leaf {net root} {
  global CLOCK_BUF_CELLS
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  if {![matches_any [[[$driver getInst] getMaster] getName] $CLOCK_BUF_CELLS]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_flop [$iterm getInst]]} {
      return 0
    }
    incr loads
  }
  if {$loads == 0} {
    return 0
  }
  set upper [[first_input [$driver getInst]] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$upper getBTerms] {
      return [expr {[$bterm getName] eq $root}]
    }
    set up [net_driver $upper]
    if {$up eq "NULL" || ![matches_any [[[$up getInst] getMaster] getName] $CLOCK_BUF_CELLS]} {
      return 0
    }
    set upper [[first_input [$up getInst]] getNet]
  }
  return 0
}

proc leaf_arrival {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [pin_name $iterm]
    }
  }
  return [mean_of $names]
}

# Leaf nets of a root's ungated tree, with their drivers' places. Nets of
# the skew schedule's pins are passed over: their flops stand at planned
# offsets, and a new load would move their group.
proc scheduled_nets {} {
  global SKEW_SCHEDULE
  array set nets {}
  foreach entry $SKEW_SCHEDULE {
    lassign $entry name clock kind patterns target
    foreach iterm [schedule_pins $kind $patterns] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set nets([$net getName]) 1
      }
    }
  }
  return [array names nets]
}

proc ungated_leaves {root} {
  set leaves {}
  array set scheduled {}
  foreach name [scheduled_nets] {
    set scheduled($name) 1
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[info exists scheduled([$net getName])]} {
      continue
    }
    if {[ungated_leaf $net $root]} {
      lappend leaves [list $net [[[net_driver $net] getInst] getLocation]]
    }
  }
  return $leaves
}

# Each new flop's clock pin onto the best leaf within the first of
# LEAF_REACHES (um) that holds one. The leaf nets stay leaves as flops
# join them, so each root's are found once; the mean is taken again for
# each flop, which sees those before it.
proc clock_new_flops {new_flops} {
  global LEAF_REACHES
  array set root_leaves {}
  foreach entry $new_flops {
    lassign $entry inst clock_pin root
    set domain_mean [mean_arrival $root {}]
    if {![info exists root_leaves($root)]} {
      set root_leaves($root) [ungated_leaves $root]
    }
    set leaves $root_leaves($root)
    lassign [$inst getLocation] fx fy
    set best NULL
    foreach reach $LEAF_REACHES {
      set best_gap 0
      foreach leaf $leaves {
        lassign $leaf net place
        lassign $place dx dy
        if {[microns [expr {abs($dx - $fx) + abs($dy - $fy)}]] > $reach} {
          continue
        }
        set gap [expr {abs([leaf_arrival $net] - $domain_mean)}]
        if {$best eq "NULL" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
      if {$best ne "NULL"} {
        break
      }
    }
    if {$best eq "NULL"} {
      error "no ungated $root leaf within [lindex $LEAF_REACHES end] um of [$inst getName]"
    }
    [$inst findITerm $clock_pin] connect $best
    puts [format "ECO clock %s leaf %s within %.0f um, %.3f ns from the %s mean" \
            [$inst getName] [$best getName] $reach $best_gap $root]
  }
}

# Each new flop goes into a chain of its domain at the nearest chain flop,
# ahead of that flop's successor
proc read_chains {path} {
  set chains {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) domain (\w+) (.*) length (\d+)$} $line -> index domain ports length]} {
      lappend chains [list $index $domain $ports {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set last [lindex $chains end]
      lset chains end 3 [concat [lindex $last 3] [list $name]]
    }
  }
  close $file
  return $chains
}

# The chains of a domain stay balanced: a flop joins one of the domain's
# shortest chains.
proc shortest_length {chains root} {
  set shortest {}
  foreach chain $chains {
    lassign $chain index domain ports flops
    if {$domain eq $root && ($shortest eq {} || [llength $flops] < $shortest)} {
      set shortest [llength $flops]
    }
  }
  return $shortest
}

# Returns the chains with the new flops in them
proc join_chains {chains new_flops} {
  foreach entry $new_flops {
    lassign $entry inst clock_pin root
    lassign [$inst getLocation] fx fy
    set shortest [shortest_length $chains $root]
    set best {}
    set best_distance 0
    foreach chain $chains {
      lassign $chain index domain ports flops
      if {$domain ne $root || [llength $flops] != $shortest} {
        continue
      }
      for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set flop [[block] findInst [lindex $flops $position]]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $index $position]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      error "no $root chain for [$inst getName]"
    }

    lassign $best index position
    set chain [lindex $chains $index]
    set flops [lindex $chain 3]
    set previous [[block] findInst [lindex $flops $position]]
    set next [[block] findInst [lindex $flops [expr {$position + 1}]]]
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    lset chains $index 3 [linsert $flops [expr {$position + 1}] [$inst getName]]
    puts "ECO scan [$inst getName] in chain $index after [$previous getName]"
  }
  return $chains
}

proc write_chains {path chains} {
  set list_file [open $path w]
  puts $list_file "# scan chains: shift order from scan input to scan output"
  foreach chain $chains {
    lassign $chain index domain ports flops
    puts $list_file "chain $index domain $domain $ports length [llength $flops]"
    foreach name $flops {
      puts $list_file "  $name"
    }
  }
  close $list_file
}

# ==========================================================================
# Repair of the patch's paths
# ==========================================================================
# The copied gates carry synthesis's sizes, made for short wires; here
# they meet the routed layout's. Nets that the patch made have no
# parasitics yet and are timed by estimates. The setup margin must lie
# below the slack of every endpoint outside the patch at ss, so that the
# repairs act on the patch's paths alone (ECO 1 used 0.25 ns on estimates
# and 0.10 ns on the extracted wires). Hold is repaired only where it
# fails (ECO_HOLD_MISSED, a margin just under 0), so that endpoints that
# meet it narrowly, and passed sign-off before the ECO, keep their paths.
# The repair's last steps, which may change the clock tree, are left out:
# the tree is frozen.
#
# On the extracted wires slew and load keep a share of their limits in
# hand. ECO 1 kept 5 %: without it two pins of its nets stood 1.502 and
# 1.519 ns against the 1.5 ns limit in sign-off's extraction.

# Cells of the start database keep their places through the repairs,
# whose own legalising would otherwise move taps and diodes beside the
# cells that they change
proc lock_unchanged {states} {
  array set start $states
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Flops keep their sizes: a resized flop is a changed cell, whose clock
# net is routed again, and the read-data flops' gated clock net so
# rerouted reached 161 ps of slew at tt against sign-off's 150 ps
proc hold_flops {} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst]} {
      lappend names [$inst getName]
    }
  }
  set_dont_touch [get_cells $names]
  return $names
}

# One repair: slew and load with limit_margin percent in hand, setup to
# setup_margin, and hold where it fails when hold is set, its cells
# listed in name.hold_cells.txt
proc repair_patch {name states limit_margin setup_margin hold} {
  global ECO_HOLD_MISSED
  set locked [lock_unchanged $states]
  set flops [hold_flops]
  free_case_ports
  if {$limit_margin > 0} {
    repair_design -case_ports -slew_margin $limit_margin -cap_margin $limit_margin
  } else {
    repair_design -case_ports
  }
  restore_case_ports
  set held_ports [hold_port_buffers]
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
  release_cells $held_ports
  if {$hold} {
    repair_hold_listed $name $ECO_HOLD_MISSED
  }
  release_cells $flops
  unlock $locked
}

# ==========================================================================
# What changed, against the start database
# ==========================================================================
# One line a cell added, resized, moved or removed since the states
# `before` (from cell_states); fill cells are left out
proc write_cell_changes {path before} {
  global FILL_CELLS
  array set start $before
  array set final [cell_states]
  set cells_file [open $path w]
  foreach name [lsort [array names final]] {
    lassign $final($name) master
    if {[lsearch -exact $FILL_CELLS $master] >= 0} {
      continue
    }
    if {![info exists start($name)]} {
      puts $cells_file "added    $name $master"
    } elseif {[lindex $start($name) 0] ne $master} {
      puts $cells_file "resized  $name [lindex $start($name) 0] $master"
    } elseif {$start($name) ne $final($name)} {
      puts $cells_file "moved    $name $master"
    }
  }
  foreach name [lsort [array names start]] {
    lassign $start($name) master
    if {[lsearch -exact $FILL_CELLS $master] >= 0} {
      continue
    }
    if {![info exists final($name)]} {
      puts $cells_file "removed  $name $master"
    }
  }
  close $cells_file
}
