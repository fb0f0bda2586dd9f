# ==========================================================================
# 7_cts.tcl : clock trees, the mclk datapath trunk and the skew schedule
# ==========================================================================
# Reads 6_place_detail.odb. Writes 7_cts.odb/.def and 7_cts.schedule.rpt,
# the trunk's balance and the offset of each scheduled group at ss.
# The tree builder builds the trees of the free clocks. The registers
# behind a trunk gate (TRUNK_GATES) get a trunk of the project's own:
# taps over groups of nearby registers, drivers over groups of taps and
# roots beside the gate; the builder then builds only the local tree under
# each tap. The skew schedule then gives each SRAM clock pin a buffer of
# its own next to the pin, fed by a branch from a tree net of the right
# arrival, and the capture flops of each leaf net a buffer of their own,
# ahead of timing repair.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 6_place_detail

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
estimate_parasitics -placement

# ==========================================================================
# Nets and pins
# ==========================================================================
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Pins taken off their nets, with the nets to put them back on
proc hold_out {iterms} {
  set held {}
  foreach iterm $iterms {
    lappend held [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $held
}

proc reconnect {held} {
  foreach entry $held {
    lassign $entry iterm net
    $iterm connect $net
  }
}

# Centre of a pin's shape, in microns
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input pins of a net as sinks: {iterm x y}
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_place $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# ==========================================================================
# Trunk
# ==========================================================================
# Sinks {iterm x y} split in halves along the longer side of their box
# until each part holds at most `limit` sinks and spans at most `span` um
# (half the box's perimeter)
proc bisect {sinks limit span} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [bisect [lrange $sorted $half end] $limit $span]]
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# One buffer drives a group of sinks from their net; it stands at `place`
proc drive_group {sinks cell name place} {
  set names [lmap sink $sinks {pin_name [lindex $sink 0]}]
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
            -location $place -buffer_name $name -net_name $name]
}

# One level of the trunk: a buffer over each group of the sinks, at the
# group's centre. Returns the buffers' inputs as sinks.
proc trunk_level {sinks limit span cell name} {
  set inputs {}
  set count 0
  foreach group [bisect $sinks $limit $span] {
    set buffer [drive_group $group $cell ${name}_$count [centre $group]]
    lappend inputs [concat [list [first_input $buffer]] [centre $group]]
    incr count
  }
  return $inputs
}

# Levels of drivers over the given sinks, each over at most TRUNK_FANOUT
# buffers of the level below within a span that doubles from level to
# level, until at most TRUNK_FANOUT are left; these stand beside `beside`.
# Returns the number of drivers at each level.
proc driver_levels {nodes prefix beside} {
  global TRUNK_CELL TRUNK_FANOUT TRUNK_DRIVER_SPAN
  set span $TRUNK_DRIVER_SPAN
  set levels {}
  for {set level 1} {[llength $nodes] > $TRUNK_FANOUT} {incr level} {
    set nodes [trunk_level $nodes $TRUNK_FANOUT $span $TRUNK_CELL ${prefix}_drv${level}]
    lappend levels [llength $nodes]
    set span [expr {2 * $span}]
  }
  lassign [$beside getLocation] x y
  foreach node $nodes {
    [[lindex $node 0] getInst] setLocation $x $y
  }
  return $levels
}

# The trunk under a gate: taps over the registers; levels of drivers, each
# over at most TRUNK_FANOUT buffers of the level below within a span that
# doubles from level to level, until at most TRUNK_FANOUT are left; these
# stand beside the gate. Returns the tap nets, under which the tree
# builder builds the local trees.
proc build_trunk {gate sinks prefix} {
  global TRUNK_CELL TRUNK_TAP_SINKS TRUNK_TAP_SPAN TRUNK_FANOUT TRUNK_DRIVER_SPAN
  set taps [trunk_level $sinks $TRUNK_TAP_SINKS $TRUNK_TAP_SPAN $TRUNK_CELL ${prefix}_tap]
  set tap_nets {}
  foreach tap $taps {
    lappend tap_nets [[output_net [[lindex $tap 0] getInst]] getName]
  }
  set levels [driver_levels $taps $prefix $gate]
  puts [format "TRUNK %-16s sinks %5d taps %3d drivers by level %s" [$gate getName] \
          [llength $sinks] [llength $taps] [join $levels /]]
  return $tap_nets
}

# Nets of the trunk above the taps get the wide, spaced rule
proc rule_trunk_nets {gate_net prefix} {
  global TRUNK_NDR_SPACING
  if {[[block] findNonDefaultRule trunk_rule] eq "NULL"} {
    create_ndr -name trunk_rule -spacing $TRUNK_NDR_SPACING
  }
  set nets [list [$gate_net getName]]
  foreach inst [[block] getInsts] {
    if {[string match ${prefix}_drv* [$inst getName]]} {
      lappend nets [[output_net $inst] getName]
    }
  }
  foreach name $nets {
    assign_ndr -ndr trunk_rule -net $name
  }
  return [llength $nets]
}

# ==========================================================================
# Trees
# ==========================================================================
# The SRAM clock pins stand far out in the field. Balanced with the flops,
# they set the latency of the whole domain, so they wait for the schedule.
# Each trunk gate and its registers wait for the trunk; the gate's clock
# pin goes back on the clock's port net, next to which it stands.
set macro_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm
    }
  }
}
set held_macros [hold_out $macro_pins]

# The registers of a trunk gate above the south band and west of the
# field's east edge (the write FIFOs' read-pointer synchronisers in the
# west strip, 2,000 um and more from the gate) get copies of the gate
# among them instead, one for each group of at most TRUNK_COPY_SINKS
# registers within TRUNK_COPY_SPAN; the copies hang on the builder's tree
# like the inferred gates' copies, which balances them. Registers east of
# the field (the readback in an east strip) and those within
# TRUNK_FAR_HEIGHT above the band stay on the trunk.
set band_top [expr {[microns [[[block] getCoreArea] yMin]] + $FIELD_SOUTH_BAND + $TRUNK_FAR_HEIGHT}]
set field_east 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_east [expr {max($field_east, [microns [[$inst getBBox] xMax]])}]
  }
}

# A copy takes the gate's enable and clock nets; its test enable comes
# from the scan-enable net of its own registers, which runs beside them,
# not from the gate's, 1,000 um and more away
proc copy_gate {gate name sinks} {
  set local_sce [[[lindex $sinks 0 0] getInst] findITerm SCE]
  set sce_net NULL
  if {$local_sce ne "NULL"} {
    set sce_net [$local_sce getNet]
  }
  return [copy_driver $gate $name [lmap sink $sinks {lindex $sink 0}] $sce_net]
}

set trunks {}
foreach gate_name $TRUNK_GATES {
  set gate [find_instance $gate_name]
  set gate_net [output_net $gate]
  set sinks {}
  set far {}
  foreach sink [net_sinks $gate_net] {
    if {![is_flop [[lindex $sink 0] getInst]]} {
      error "trunk gate $gate_name drives [pin_name [lindex $sink 0]], not a register"
    }
    if {[lindex $sink 2] > $band_top && [lindex $sink 1] < $field_east} {
      lappend far $sink
    } else {
      lappend sinks $sink
    }
  }
  set copies 0
  set groups [expr {[llength $far] > 0 ? [bisect $far $TRUNK_COPY_SINKS $TRUNK_COPY_SPAN] : {}}]
  foreach group $groups {
    copy_gate $gate trunk_[llength $trunks]_far_gate_$copies $group
    incr copies
  }
  puts "TRUNK $gate_name: [llength $far] registers outside the band on $copies copies of the gate"
  set held [hold_out [concat [list [$gate findITerm CLK]] [lmap sink $sinks {lindex $sink 0}]]]
  lappend trunks [list $gate $gate_net $sinks $held]
}
global_connect
detailed_placement

# An inferred gate whose registers lie far apart (u_rec's gate of 40
# registers from y 240 to 1,220 um arrived 0.55 ns after the mean on r73)
# gets a copy for each part of at most CLOCK_GATE_SPAN um (half the box's
# perimeter), ahead of the builder, which then balances each copy.
set root_gate_names [lmap entry $ROOT_GATES {lindex $entry 0}]
set gate_copies 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![matches_any $master $CLOCK_GATE_CELLS] || [string match trunk_* [$inst getName]]} {
    continue
  }
  if {[lsearch -exact $root_gate_names [string map {\\ ""} [$inst getName]]] >= 0} {
    continue
  }
  set sinks [net_sinks [output_net $inst]]
  if {[llength $sinks] < 2} {
    continue
  }
  set parts [bisect $sinks 100000 $CLOCK_GATE_SPAN]
  foreach part [lrange $parts 1 end] {
    copy_driver $inst gate_copy_$gate_copies [lmap sink $part {lindex $sink 0}]
    incr gate_copies
  }
}
puts "CLOCK GATES copied $gate_copies times for far registers"

# One inferred gate often clocks registers spread over a band, and the
# deep tree behind it set the latency of the whole domain. The router's
# own option that copies such gates comes from the make include.
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -apply_ndr $CTS_NDR \
  -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER {*}[router_args CTS]

# ==========================================================================
# Clock gates' drive
# ==========================================================================
# Synthesis gave the gates of small enables sdlclkp_1, and the builder's
# copies keep the size; driving four or five flops, they gave up to 176 ps
# of slew at the flops' clock pins at tt (r69, limit 150 ps). Each such
# gate takes the next size.
set upsized 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $CLOCK_GATE_UPSIZE $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $CLOCK_GATE_UPSIZE $master]]
    incr upsized
  }
}
puts "CLOCK GATES upsized $upsized"

# ==========================================================================
# Graft
# ==========================================================================
# The builder's tree of the trunk gate's own clock (the free mclk units,
# in the west strip and the band's west end) carries the clock from the
# port in stages of fanout one to five: seven levels to the registers
# (run record 009). Its upper levels give way to a trunk: the buffers of
# the first level that holds at least TRUNK_GRAFT_WIDTH buffers keep the
# subtrees that the builder balanced below them, and are driven from the
# builder's root through drivers built as the trunk's are.
proc tree_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *clkbuf* [[$inst getMaster] getName]]} {
          lappend level $inst
          lappend next [output_net $inst]
        }
      }
    }
    if {[llength $level] == 0} {
      break
    }
    lappend levels $level
    set nets $next
  }
  return $levels
}

proc graft_tree {root prefix} {
  global TRUNK_GRAFT_WIDTH TRUNK_CELL TRUNK_FANOUT TRUNK_DRIVER_SPAN
  set levels [tree_levels [output_net $root]]
  set cut -1
  for {set index 0} {$index < [llength $levels]} {incr index} {
    if {[llength [lindex $levels $index]] >= $TRUNK_GRAFT_WIDTH} {
      set cut $index
      break
    }
  }
  if {$cut <= 0} {
    puts "GRAFT [$root getName]: no level to graft at"
    return {}
  }
  set upper {}
  foreach level [lrange $levels 0 [expr {$cut - 1}]] {
    foreach inst $level {
      lappend upper [$inst getName]
    }
  }
  remove_buffers {*}$upper
  set nodes [net_sinks [output_net $root]]
  set count [llength $nodes]
  set cut_pins [lmap node $nodes {lindex $node 0}]
  set sizes [driver_levels $nodes $prefix $root]
  puts [format "GRAFT %s: %d upper buffers removed, %d sinks at level %d, drivers by level %s" \
          [$root getName] [llength $upper] $count $cut [join $sizes /]]
  return $cut_pins
}

set cut_pins {}
set count 0
foreach trunk $trunks {
  lassign $trunk gate gate_net sinks held
  set port_net [lindex [lindex $held 0] 1]
  set root NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq "NULL"} {
    error "no tree root on [$port_net getName]"
  }
  set grafted [graft_tree $root trunk_${count}_free]
  if {[llength $grafted] > 0} {
    puts "GRAFT rule on [rule_trunk_nets [output_net $root] trunk_${count}_free] nets"
    set cut_pins [concat $cut_pins $grafted]
  }
  incr count
}
detailed_placement

set tap_nets {}
set count 0
foreach trunk $trunks {
  lassign $trunk gate gate_net sinks held
  reconnect $held
  set prefix trunk_$count
  set tap_nets [concat $tap_nets [build_trunk $gate $sinks $prefix]]
  puts "TRUNK rule on [rule_trunk_nets $gate_net $prefix] nets"
  incr count
}
detailed_placement

# The local trees under the taps. The builder puts a root buffer on each
# tap net, beside the tap; the tap buffer then only adds a stage and goes.
if {[llength $tap_nets] > 0} {
  clock_tree_synthesis -clk_nets $tap_nets -max_skew $CTS_MAX_SKEW -apply_ndr none \
    -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER
  set taps {}
  foreach inst [[block] getInsts] {
    if {[string match trunk_*_tap_* [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  remove_buffers {*}$taps
  puts "TRUNK tap buffers removed [llength $taps]"
}
detailed_placement

# Port budgets follow the mean arrival once the tree stands
read_sdc $SDC_FILE
estimate_parasitics -placement

# ==========================================================================
# Graft balance
# ==========================================================================
# Parasitics for the balance and schedule steps: placement estimates, or
# the global routes' where BALANCE_ROUTES is set. On the placement estimates the
# trunk's 2,860 um reach up the east strip came 0.5 ns later against the
# band's middle than on the routed wires; on global routes, 0.2 ns (run r79).
proc balance_estimate {{routes_stand 0}} {
  global BALANCE_ROUTES SIGNAL_BOTTOM SIGNAL_TOP CLOCK_BOTTOM ROUTE_ADJUSTMENT
  if {!$BALANCE_ROUTES} {
    estimate_parasitics -placement
    return
  }
  # Cells resized in place keep their routes
  if {$routes_stand} {
    estimate_parasitics -global_routing
    return
  }
  set_routing_layers -signal $SIGNAL_BOTTOM-$SIGNAL_TOP -clock $CLOCK_BOTTOM-$SIGNAL_TOP
  foreach {layer adjustment} $ROUTE_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Below the cut the builder had balanced its subtrees against its own
# upper levels, which are gone: a deep subtree now arrives late and a
# shallow one early. Each subtree's registers are measured against the
# 90th percentile of all subtrees; one earlier by more than
# TRUNK_GRAFT_WINDOW gets a delay buffer at its input. The late ones set
# the insertion delay and are left as they are.
proc subtree_mean {iterm} {
  set names [clock_tree_pins [list [output_net [$iterm getInst]]]]
  if {[llength $names] == 0} {
    return {}
  }
  return [mean_of $names]
}

proc balance_subtrees {cut_pins round window} {
  global TRUNK_PAD_CELLS
  balance_estimate
  set means {}
  foreach iterm $cut_pins {
    lappend means [subtree_mean $iterm]
  }
  set known [lsort -real [lsearch -all -inline -not -exact $means {}]]
  set reference [lindex $known [expr {int(0.9 * ([llength $known] - 1))}]]
  set padded 0
  foreach iterm $cut_pins mean $means {
    if {$mean eq {} || $mean >= $reference - $window} {
      continue
    }
    # clkbuf_4 for a large deficit, else clkbuf_16 (0.3 and 0.2 ns at ss)
    set cell [lindex $TRUNK_PAD_CELLS [expr {$reference - $mean > 0.4 ? 2 : 0}]]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $iterm]] \
      -location [list [microns $x] [microns $y]] -buffer_name graft_pad -net_name graft_pad
    incr padded
  }
  puts [format "GRAFT balance round %d: 90th percentile %.3f ns, %d subtrees padded" \
          $round $reference $padded]
  return $padded
}

if {[llength $cut_pins] > 0} {
  for {set round 1} {$round <= $TRUNK_GRAFT_ROUNDS} {incr round} {
    if {[balance_subtrees $cut_pins $round $TRUNK_GRAFT_WINDOW] == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ==========================================================================
# Trunk subtree balance
# ==========================================================================
# The trunk's drivers are placed by distance, not delay: where the trunk
# reaches up the east strip, its subtrees beside the gate arrived 0.8 ns
# before those at the strip's middle (run r79). The builder's local trees
# under the trunk's lowest drivers are balanced as the graft's subtrees
# are, for TRUNK_SUBTREE_ROUNDS rounds within TRUNK_SUBTREE_WINDOW.
proc trunk_cut_pins {prefix} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![string match ${prefix}_drv1_* [$inst getName]]} {
      continue
    }
    lappend pins {*}[input_loads $inst]
  }
  return $pins
}

if {$TRUNK_SUBTREE_ROUNDS > 0} {
  for {set count 0} {$count < [llength $trunks]} {incr count} {
    set trunk_pins [trunk_cut_pins trunk_$count]
    for {set round 1} {$round <= $TRUNK_SUBTREE_ROUNDS} {incr round} {
      if {[balance_subtrees $trunk_pins $round $TRUNK_SUBTREE_WINDOW] == 0} {
        break
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ==========================================================================
# Trunk balance
# ==========================================================================
# The trunk's registers and the rest of the clock's registers arrive at
# different means. Delay buffers go on the earlier side: behind the trunk
# gate, or ahead of the builder's root on the port net. The last buffer's
# size is then chosen to come nearest.

# Trunk registers against the rest, in ns: positive if the trunk is later
proc trunk_lead {trunk_names other_names} {
  balance_estimate
  return [expr {[mean_of $trunk_names] - [mean_of $other_names]}]
}

# A pad on the earlier side: "trunk" behind the gate, "rest" ahead of the
# builder's root
proc pad_side {gate earlier} {
  global TRUNK_PAD_CELLS
  set cell [lindex $TRUNK_PAD_CELLS 0]
  lassign [$gate getLocation] x y
  set place [list [microns $x] [microns $y]]
  if {$earlier eq "trunk"} {
    set net [output_net $gate]
    return [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
              -location $place -buffer_name trunk_pad -net_name trunk_pad]
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend loads [pin_name $iterm]
    }
  }
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
            -location $place -buffer_name clock_pad -net_name clock_pad]
}

foreach trunk $trunks {
  lassign $trunk gate gate_net sinks held
  set trunk_names [lmap sink $sinks {pin_name [lindex $sink 0]}]
  set clock [clock_of_pin [lindex $trunk_names 0]]
  array unset in_trunk
  foreach name $trunk_names {
    set in_trunk($name) 1
  }
  set other_names {}
  foreach name [clock_flop_pins $clock] {
    if {![info exists in_trunk($name)]} {
      lappend other_names $name
    }
  }
  set lead [trunk_lead $trunk_names $other_names]
  puts [format "BALANCE %s trunk against the rest %+.3f ns" $clock $lead]
  set pads 0
  while {abs($lead) > $TRUNK_BALANCE_TOLERANCE && $pads < $TRUNK_PAD_LIMIT} {
    set side [expr {$lead < 0 ? "trunk" : "rest"}]
    set pad [pad_side $gate $side]
    incr pads
    set best_cell ""
    set best_error 1e9
    foreach cell $TRUNK_PAD_CELLS {
      $pad swapMaster [[ord::get_db] findMaster $cell]
      set lead [trunk_lead $trunk_names $other_names]
      if {abs($lead) < $best_error} {
        set best_error [expr {abs($lead)}]
        set best_cell $cell
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best_cell]
    set lead [trunk_lead $trunk_names $other_names]
    puts [format "BALANCE %s pad %s %s, trunk against the rest %+.3f ns" \
            $clock [$pad getName] $best_cell $lead]
  }
}
detailed_placement
balance_estimate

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

# The SRAM clock pins back on their nets, for the schedule
reconnect $held_macros
balance_estimate

# ==========================================================================
# Schedule: taps
# ==========================================================================
proc is_tree_buffer {inst} {
  return [string match *clkbuf* [[$inst getMaster] getName]]
}

# Top net of the tree that a clock pin hangs on: the output of its gate,
# or the net of the clock's port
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

# Leaf nets of the tree below a root: the nets of the flops that the root
# reaches through buffers
proc tree_leaves {root} {
  array set leaves {}
  foreach iterm [loads_through_buffers $root] {
    if {[is_flop [$iterm getInst]]} {
      set net [$iterm getNet]
      set leaves([$net getName]) $net
    }
  }
  return [lmap name [lsort [array names leaves]] {set leaves($name)}]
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

# A place next to an SRAM pin: off the macro's nearest face, just outside
# its halo, where the rows begin
proc beside_pin {iterm} {
  global MACRO_HALO
  lassign [pin_place $iterm] px py
  set box [[$iterm getInst] getBBox]
  set faces [list \
    [list [expr {$px - [microns [$box xMin]]}] [expr {[microns [$box xMin]] - $MACRO_HALO - 1.0}] $py] \
    [list [expr {[microns [$box xMax]] - $px}] [expr {[microns [$box xMax]] + $MACRO_HALO + 1.0}] $py] \
    [list [expr {$py - [microns [$box yMin]]}] $px [expr {[microns [$box yMin]] - $MACRO_HALO - 1.0}]] \
    [list [expr {[microns [$box yMax]] - $py}] $px [expr {[microns [$box yMax]] + $MACRO_HALO + 1.0}]]]
  lassign [lindex [lsort -real -index 0 $faces] 0] distance x y
  return [list $x $y]
}

# Index of the tap whose arrival, plus the group's buffers and wire, comes
# nearest the aim
proc best_tap {taps place aim buffers} {
  global SCHEDULE_BUFFER_DELAY SCHEDULE_WIRE_DELAY
  lassign $place px py
  set best 0
  set best_miss 1e9
  set index 0
  foreach tap $taps {
    lassign $tap net net_arrival x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set predicted [expr {$net_arrival + $buffers * $SCHEDULE_BUFFER_DELAY + $SCHEDULE_WIRE_DELAY * $distance}]
    set miss [expr {abs($predicted - $aim)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $index
    }
    incr index
  }
  return $best
}

# An SRAM clock pin gets a buffer of its own next to the pin, and a branch
# buffer at the tap's driver that drives the long wire into the field
# alone, so that the tap's other sinks keep their arrival
proc hang_pin {name iterm tap pin_cell} {
  global SCHEDULE_BRANCH_CELL
  $iterm disconnect
  $iterm connect $tap
  set pin_buffer [insert_buffer -buffer_cell $pin_cell -load_pins [get_pins [pin_name $iterm]] \
                    -location [beside_pin $iterm] -buffer_name sched_$name -net_name sched_$name]
  lassign [tap_entry $tap] net arrival x y
  insert_buffer -buffer_cell $SCHEDULE_BRANCH_CELL -load_pins [get_pins [pin_name [first_input $pin_buffer]]] \
    -location [list $x $y] -buffer_name branch_$name -net_name branch_$name
  return $pin_buffer
}

# The capture flops of one leaf net get a buffer of their own on that net
proc hang_capture {name iterms cell} {
  set names [lmap iterm $iterms {pin_name $iterm}]
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
            -location [centroid $iterms] -buffer_name sched_$name -net_name sched_$name]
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

# An SRAM pin, held out of the tree, takes the branch of the leaf nearest
# to it; a capture group stays on its own leaf net
array set root_leaves {}
set count 0
set hung {}
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  set aim [aim_at_ss $target]
  set sizes [size_list $kind]
  set size [expr {[llength $sizes] / 2}]
  foreach group [schedule_groups $kind $entry_pins($name)] {
    if {$kind eq "macro"} {
      set iterm [lindex $group 0]
      set root [tree_root $iterm]
      if {![info exists root_leaves($root)]} {
        set root_leaves($root) [tree_leaves $root]
      }
      set leaf [nearest_leaf $root_leaves($root) [centroid $group]]
      set taps [chain_taps $leaf]
      set index [best_tap $taps [centroid $group] [expr {$mean($clock) + $aim}] 2]
      set buffer [hang_pin ${name}_$count $iterm [lindex $taps $index 0] [lindex $sizes $size]]
    } else {
      set taps [lrange [chain_taps [[lindex $group 0] getNet]] 0 [expr {$SCHEDULE_CAPTURE_LEVELS - 1}]]
      set index 0
      set buffer [hang_capture ${name}_$count $group [lindex $sizes $size]]
    }
    lappend hung [list [get_full_name $buffer] $group $clock $target $aim $kind $taps $index $size 0]
    incr count
  }
}
detailed_placement
balance_estimate

# ==========================================================================
# Schedule: pick the taps again
# ==========================================================================
# Each group's delay from its tap, as now built, is measured once; the tap
# whose arrival plus that delay comes nearest the aim is then taken, for
# an SRAM pin with the branch's wire to the pin buffer estimated again
# from the new tap's place. The
# rounds below only step sizes, with a move where the sizes run out.
proc mean_group_arrival {iterms} {
  return [mean_of [lmap iterm $iterms {pin_name $iterm}]]
}

# A group moves to a new tap: an SRAM pin's branch buffer with its place,
# beside the tap's driver, so that no trunk net carries the long wire into
# the field (a branch left in place loaded the trunk and the mean mclk
# arrival rose by 0.87 ns, r59); a capture group's buffer alone
proc move_group {buffer_name kind tap} {
  set buffer [[block] findInst $buffer_name]
  if {$kind eq "macro"} {
    set buffer [[net_driver [[first_input $buffer] getNet]] getInst]
    lassign [tap_entry $tap] net arrival x y
    $buffer setLocation [dbu $x] [dbu $y]
  }
  set input [first_input $buffer]
  $input disconnect
  $input connect $tap
}

# Distance in um from a tap's driver to a buffer, for the wire estimate
proc tap_distance {tap buffer_name} {
  lassign [tap_entry $tap] net arrival x y
  lassign [[[block] findInst $buffer_name] getLocation] bx by
  return [expr {abs($x - [microns $bx]) + abs($y - [microns $by])}]
}

proc tap_arrival {tap} {
  return [lindex [tap_entry $tap] 1]
}

foreach clock {mclk aclk dclk} {
  set mean($clock) [mean_arrival $clock $scheduled_names]
}
set moved_groups 0
set next_hung {}
foreach item $hung {
  lassign $item buffer_name group clock target aim kind taps index size moves
  set delay [expr {[mean_group_arrival $group] - [tap_arrival [lindex $taps $index 0]]}]
  set here [tap_distance [lindex $taps $index 0] $buffer_name]
  set best $index
  set best_miss 1e9
  for {set candidate 0} {$candidate < [llength $taps]} {incr candidate} {
    set wire 0.0
    if {$kind eq "macro"} {
      set there [tap_distance [lindex $taps $candidate 0] $buffer_name]
      set wire [expr {$SCHEDULE_WIRE_DELAY * ($there - $here)}]
    }
    set predicted [expr {[tap_arrival [lindex $taps $candidate 0]] + $delay + $wire}]
    set miss [expr {abs($predicted - $mean($clock) - $aim)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $candidate
    }
  }
  if {$best != $index} {
    move_group $buffer_name $kind [lindex $taps $best 0]
    set index $best
    incr moved_groups
  }
  lappend next_hung [list $buffer_name $group $clock $target $aim $kind $taps $index $size $moves]
}
set hung $next_hung
puts "SCHEDULE taps picked again: $moved_groups groups moved"
detailed_placement
balance_estimate

# ==========================================================================
# Schedule: trim the buffers
# ==========================================================================
# Each round steps the buffer of every group that misses its aim at ss by
# one size, weaker for later and stronger for earlier. Past the last size
# the group moves to the next tap up or down its branch: an SRAM pin's
# branch buffer, a capture group's buffer. A group
# moves at most SCHEDULE_MOVES times, so that the rounds cannot swing.

proc resize_buffer {buffer_name cell} {
  set buffer [[block] findInst $buffer_name]
  $buffer swapMaster [[ord::get_db] findMaster $cell]
}

for {set round 0} {$round < $SCHEDULE_ROUNDS} {incr round} {
  foreach clock {mclk aclk dclk} {
    set mean($clock) [mean_arrival $clock $scheduled_names]
  }
  set stepped 0
  set group_moves 0
  set next_hung {}
  foreach item $hung {
    lassign $item buffer_name group clock target aim kind taps index size moves
    set sizes [size_list $kind]
    set error [expr {[mean_group_arrival $group] - $mean($clock) - $aim}]
    set last [expr {[llength $sizes] - 1}]
    if {abs($error) <= $SCHEDULE_TOLERANCE} {
      lappend next_hung $item
      continue
    }
    if {$error < 0 && $size > 0} {
      incr size -1
      resize_buffer $buffer_name [lindex $sizes $size]
      incr stepped
    } elseif {$error > 0 && $size < $last} {
      incr size
      resize_buffer $buffer_name [lindex $sizes $size]
      incr stepped
    } elseif {$error < 0 && $index > 0 && $moves < $SCHEDULE_MOVES} {
      incr index -1
      incr moves
      incr group_moves
      set size [expr {$last / 2}]
      move_group $buffer_name $kind [lindex $taps $index 0]
      resize_buffer $buffer_name [lindex $sizes $size]
      incr stepped
    } elseif {$error > 0 && $index < [llength $taps] - 1 && $moves < $SCHEDULE_MOVES} {
      incr index
      incr moves
      incr group_moves
      set size [expr {$last / 2}]
      move_group $buffer_name $kind [lindex $taps $index 0]
      resize_buffer $buffer_name [lindex $sizes $size]
      incr stepped
    }
    lappend next_hung [list $buffer_name $group $clock $target $aim $kind $taps $index $size $moves]
  }
  set hung $next_hung
  puts "SCHEDULE round $round stepped $stepped groups"
  if {$stepped == 0} {
    break
  }
  balance_estimate [expr {$group_moves == 0}]
}
detailed_placement
balance_estimate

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
  set line [format "OFFSET %-16s %-5s pins %4d target %+.2f aim at ss %+.3f: %+.3f to %+.3f ns" \
              $name $clock [llength $offsets] $target [aim_at_ss $target] \
              [lindex $offsets 0] [lindex $offsets end]]
  puts $line
  puts $report $line
}
foreach item $hung {
  lassign $item buffer_name group clock target aim kind taps index size
  set offset [expr {[mean_group_arrival $group] - $mean($clock)}]
  puts $report [format "GROUP %-32s pins %3d tap level %d of %d %-26s offset %+.3f ns aim %+.3f" \
                  $buffer_name [llength $group] $index [llength $taps] \
                  [[[[block] findInst $buffer_name] getMaster] getName] $offset $aim]
}
close $report

report_corner_slacks 7_cts
save_stage 7_cts
