# ==========================================================================
# common.tcl : procedures shared by the layout stages
# ==========================================================================
# Each stage reads the database of the stage before it and writes its own
# .odb (for the next stage) and .def (for other tools, which cannot read the
# router's .odb). Liberty and constraints are not kept in the database, so
# every stage reads them again.

source [file join [file dirname [info script]] settings.tcl]

# SRAM views made by make kit-views
proc sram_view {cell suffix} {
  global SRAM_VIEWS
  set path $SRAM_VIEWS/$cell$suffix
  if {![file exists $path]} {
    error "SRAM view not found: $path (make kit-views)"
  }
  return $path
}

proc read_libraries {} {
  global SLOW_LIB SRAM_CELLS
  read_liberty $SLOW_LIB
  foreach cell $SRAM_CELLS {
    read_liberty [sram_view $cell _TT_1p8V_25C.lib]
  }
}

# The router's timer gives no slew to a net that case analysis holds
# constant, so the scan_en and test_mode trees looked clean to the repair
# while sign-off read up to 2.37 ns of slew on them at ss (layouts r43 and
# r45). Their case analysis is lifted for the slew repair alone, and the
# constraints are read again after it.
proc free_case_ports {} {
  global CASE_ANALYSIS_PORTS
  foreach name $CASE_ANALYSIS_PORTS {
    unset_case_analysis [get_ports $name]
  }
}

# The case analysis back after that repair: the constraints read again.
# They set no wire RC and no dont-use list, so a stage keeps its own (one
# corner or two) and nothing else needs restoring.
proc restore_case_ports {} {
  global SDC_FILE
  read_sdc $SDC_FILE
}

# Port buffers held through a setup repair where PORT_BUFFER_KEEP is set:
# with a setup margin, the repair's logic rebuild took reg_we's buffer into
# the register decode, and sign-off found the port meeting logic with no
# buffer between (run r94). Returns the cells held, for release_cells.
proc hold_port_buffers {} {
  global PORT_BUFFER_KEEP PORT_BUFFER_CELLS
  set held {}
  if {!$PORT_BUFFER_KEEP} {
    return $held
  }
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[matches_any [[$inst getMaster] getName] $PORT_BUFFER_CELLS]} {
        lappend held [$inst getName]
      }
    }
  }
  if {[llength $held] > 0} {
    set_dont_touch [get_cells $held]
  }
  return $held
}

proc release_cells {names} {
  if {[llength $names] > 0} {
    unset_dont_touch [get_cells $names]
  }
}

# The SRAM outputs break the kit's 27.56 fF limit wherever no row lies
# near their face, which no buffer can mend: a repair on the routed wires
# leaves their nets as they are, since buffers put far off only cost
# routes (run record 006)
proc hold_macro_outputs {} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach net [output_nets $inst] {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

proc read_constraints {} {
  global SDC_FILE PLATFORM DONT_USE
  if {![file exists $SDC_FILE]} {
    error "constraints not found: $SDC_FILE"
  }
  read_sdc $SDC_FILE
  source $PLATFORM/setRC.tcl
  set_dont_use $DONT_USE
}

# Start a stage from the database of an earlier one
proc open_stage {previous} {
  global OUT THREADS STAGE_START
  set STAGE_START [clock seconds]
  set_thread_count $THREADS
  read_libraries
  read_db $OUT/$previous.odb
  read_constraints
  set_signal_layers
}

# ==========================================================================
# Two corners, from the clock tree on
# ==========================================================================
# ss with max RC for setup, ff with min RC for hold; both are checked for
# both. The SRAMs have a typical view only, read at both corners.
proc read_corner_libraries {} {
  global CORNERS SRAM_CELLS
  define_corners {*}[dict keys $CORNERS]
  dict for {corner lib} $CORNERS {
    read_liberty -corner $corner $lib
    foreach cell $SRAM_CELLS {
      read_liberty -corner $corner [sram_view $cell _TT_1p8V_25C.lib]
    }
  }
}

# Placement and global-route estimates: the platform's layer values scaled
# to each corner's extraction rules
proc set_corner_rc {} {
  global PLATFORM CORNER_CAP_SCALE CORNER_RES_SCALE
  source $PLATFORM/setRC.tcl
  dict for {corner cap_scale} $CORNER_CAP_SCALE {
    set res_scale [dict get $CORNER_RES_SCALE $corner]
    foreach layer {li1 met1 met2 met3 met4 met5} {
      set_layer_rc -layer $layer -corner $corner \
        -capacitance [expr {$cap_scale * [layer_value $layer capacitance]}] \
        -resistance [expr {$res_scale * [layer_value $layer resistance]}]
    }
    set_wire_rc -signal -layer met1 -corner $corner
    set_wire_rc -clock -layer met3 -corner $corner
  }
}

# Per-um values of the platform's RC script, read back from its text
proc layer_value {layer kind} {
  global PLATFORM
  set file [open $PLATFORM/setRC.tcl]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp "^set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $line -> cap res]} {
      return [expr {$kind eq "capacitance" ? double($cap) : double($res)}]
    }
  }
  error "no $kind for $layer in the platform's RC script"
}

proc open_stage_corners {previous} {
  global OUT THREADS STAGE_START SDC_FILE DONT_USE
  set STAGE_START [clock seconds]
  set_thread_count $THREADS
  read_corner_libraries
  read_db $OUT/$previous.odb
  set ::clock_tree_built 1
  read_sdc $SDC_FILE
  set_corner_rc
  set_dont_use $DONT_USE
  set_signal_layers
}

# One corner's session on a routed layout: that corner's Liberty and the
# SRAMs' view, the database, the functional constraints with the tree
# built, and the platform's wire values; the caller reads the parasitics
proc open_corner_layout {corner db} {
  global THREADS CORNERS SRAM_CELLS SDC_FILE PLATFORM
  set_thread_count $THREADS
  read_liberty [dict get $CORNERS $corner]
  foreach cell $SRAM_CELLS {
    read_liberty [sram_view $cell _TT_1p8V_25C.lib]
  }
  read_db $db
  set ::clock_tree_built 1
  read_sdc $SDC_FILE
  source $PLATFORM/setRC.tcl
}

# Routed parasitics: each corner's extraction rules, one extraction each
proc extract_corners {name} {
  global OUT CORNER_RULES
  dict for {corner rules} $CORNER_RULES {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $OUT/$name.$corner.spef
  }
  dict for {corner rules} $CORNER_RULES {
    read_spef -corner $corner $OUT/$name.$corner.spef
  }
}

# Worst setup and hold slack of each clock at each corner
proc report_corner_slacks {name} {
  global OUT CORNERS
  set report [open $OUT/$name.slack.rpt w]
  foreach corner [dict keys $CORNERS] {
    foreach clock {mclk aclk dclk} {
      foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack \
                     -to [get_clocks $clock] -corner $corner]
        set slack none
        if {[llength $paths] > 0} {
          set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set line [format "SLACK %-5s %-4s %-5s worst %s" $corner $clock $kind $slack]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
  report_tns
  report_design_area
}

# Signals on met1 to met4; met5 is the grid's alone
proc set_signal_layers {} {
  global SIGNAL_BOTTOM SIGNAL_TOP
  set_routing_layers -signal $SIGNAL_BOTTOM-$SIGNAL_TOP
}

# Save the stage and log its run time
proc save_stage {name} {
  global OUT STAGE_START
  write_db  $OUT/$name.odb
  write_def $OUT/$name.def
  set seconds [expr {[clock seconds] - $STAGE_START}]
  set log [open $OUT/runtime.txt a]
  puts $log [format "%-16s %6d s" $name $seconds]
  close $log
  puts "STAGE $name done in $seconds s"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A library cell by name, from the libraries read
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries read"
  }
  return $master
}

# Instance by its plain name, with or without the database's escapes
proc find_instance {name} {
  foreach inst [[block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "instance $name not found"
}

# Options of the router's own, from the make include (PNR_name_ARGS)
proc router_args {name} {
  if {[info exists ::env(PNR_${name}_ARGS)]} {
    return $::env(PNR_${name}_ARGS)
  }
  return {}
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Worst setup slack of each clock, with the worst path of each
proc report_clock_slacks {name} {
  global OUT SLACK_TARGETS
  set report $OUT/$name.timing.rpt
  set file [open $report w]
  foreach target $SLACK_TARGETS {
    lassign $target clock limit
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
                 -to [get_clocks $clock]]
    if {[llength $paths] == 0} {
      set slack none
    } else {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    set line "SLACK $clock worst $slack target $limit"
    puts $line
    puts $file $line
  }
  close $file
  foreach target $SLACK_TARGETS {
    set clock [lindex $target 0]
    report_checks -path_delay max -group_path_count 3 -sort_by_slack \
      -fields {fanout cap slew} -to [get_clocks $clock] -digits 3 >> $report
  }
  report_register_port $report
  report_tns >> $report
  report_design_area
}

# Register port: worst setup slack of its four path sets, the pins to the
# port registers, the port registers to the pins, the port registers to
# the register file, and the read return from the port registers through
# the file's read multiplexer back to them (floorplan document, section 10)
proc report_register_port {report} {
  set inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set outputs [get_ports {reg_rdata[*] reg_ack}]
  set port    [get_cells {u_regport.*}]
  set file    [get_cells {u_regs.*}]
  set sets [list \
    regport_in     [list -from $inputs] \
    regport_out    [list -to $outputs] \
    regport_file   [list -from $port -to $file] \
    regport_return [list -from $port -to $port]]
  set handle [open $report a]
  foreach {name selection} $sets {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
    if {[llength $paths] == 0} {
      error "register port: no path in $name"
    }
    set line [format "SLACK %s worst %.3f" $name [get_property [lindex $paths 0] slack]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# ==========================================================================
# ECO route
# ==========================================================================
# Cells by name: {master x y}, to tell which cells an ECO changed
proc cell_states {} {
  array set states {}
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    set states([$inst getName]) [list [[$inst getMaster] getName] $x $y]
  }
  return [array get states]
}

# An ECO's legalisation and route, after the caller has started the
# incremental global route and made its edits: the cells unchanged since
# `before_states` are held while the new and changed ones (a resized cell
# is a changed one) are legalised; the nets at the pins of every new,
# changed or listed cell, and the listed nets, lose their wires and are
# routed again. Returns the number of nets routed again.
proc eco_reroute {before_states extra_cells extra_nets drc_report} {
  global SIGNAL_BOTTOM SIGNAL_TOP ROUTE_END_ITERATION TIE_CELL TIE_PADDING
  array set before $before_states
  set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
  array set now [cell_states]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq $now($name) \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # The fill and the placement check that follow see no padding
  set_placement_padding -masters $TIE_CELL -left 0 -right 0
  array set after [cell_states]
  array set touched {}
  foreach name $extra_nets {
    set touched($name) [[block] findNet $name]
  }
  foreach name [array names after] {
    if {[info exists before($name)] && $before($name) eq $after($name) \
          && [lsearch -exact $extra_cells $name] < 0} {
      continue
    }
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set touched([$net getName]) $net
      }
    }
  }
  foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $SIGNAL_BOTTOM -top_routing_layer $SIGNAL_TOP \
    -droute_end_iter $ROUTE_END_ITERATION -verbose 0
  return [llength [array names touched]]
}

# ==========================================================================
# Clock roots
# ==========================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root port of a clock pin and whether the path inverts: {port inverted}
proc clock_root {iterm} {
  global CLOCK_GATE_CELLS CLOCK_BUF_CELLS
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $master $CLOCK_GATE_CELLS]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[matches_any $master $CLOCK_BUF_CELLS]} {
      if {[string match *inv* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[first_input $inst] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# ==========================================================================
# Hold repair with its cells listed
# ==========================================================================
# The hold-buffer share counts the cells named in the stages' lists.
proc instance_names {} {
  set names {}
  foreach inst [[block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

proc repair_hold_listed {name margin} {
  global OUT HOLD_BUFFER_PERCENT
  array set before {}
  foreach inst_name [instance_names] {
    set before($inst_name) 1
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $HOLD_BUFFER_PERCENT
  set added {}
  foreach inst_name [instance_names] {
    if {![info exists before($inst_name)]} {
      lappend added $inst_name
    }
  }
  set list_file [open $OUT/$name.hold_cells.txt w]
  foreach inst_name $added {
    puts $list_file [string map {\\ ""} $inst_name]
  }
  close $list_file
  puts "HOLD cells added [llength $added]"
}

# ==========================================================================
# Skew schedule: pins and arrivals
# ==========================================================================
# Shared by the tree stage, which makes the offsets, and the clock report,
# which measures them.
proc clock_of_pin {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_full_name [lindex $clocks 0]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                && [$master findMTerm Q] ne "NULL"}]
}

# The connected output nets of a cell
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The input pins that a cell's outputs drive
proc input_loads {inst} {
  set loads {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Flop pins below nets, through clock buffers and the CLK pins of clock
# gates: the subtrees that the tree stage and the trim balance
proc clock_tree_pins {nets} {
  global CLOCK_GATE_CELLS
  set names {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
          lappend names [pin_name $iterm]
        } elseif {[string match *clkbuf* $master] || ([matches_any $master $CLOCK_GATE_CELLS] \
                                                        && [[$iterm getMTerm] getName] eq "CLK")} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
  return $names
}

# Macro clock pins whose plain names match the patterns
proc macro_clock_pins {patterns} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set plain [string map {\\ ""} [pin_name $iterm]]
      if {[matches_any $plain $patterns] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Input pins reached from a net, through repair buffers and inverters
proc loads_through_buffers {net} {
  global REPAIR_BUFFER_CELLS
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![matches_any [[$inst getMaster] getName] $REPAIR_BUFFER_CELLS]} {
          lappend loads $iterm
          continue
        }
        lappend next {*}[output_nets $inst]
      }
    }
    set nets $next
  }
  return $loads
}

# Flops that capture the given macro outputs, through at most CAPTURE_DEPTH
# logic cells (buffers and inverters not counted): their clock pins
proc capture_clock_pins {patterns} {
  global CAPTURE_DEPTH
  set frontier {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set plain [string map {\\ ""} [pin_name $iterm]]
      if {[matches_any $plain $patterns] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  array set found {}
  for {set level 0} {$level <= $CAPTURE_DEPTH && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [loads_through_buffers $net] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          set found([$inst getName]) [$inst findITerm CLK]
        } elseif {![[$inst getMaster] isBlock]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set frontier $next
  }
  set pins {}
  foreach name [lsort [array names found]] {
    lappend pins $found($name)
  }
  return $pins
}

proc schedule_pins {kind patterns} {
  if {$kind eq "macro"} {
    return [macro_clock_pins $patterns]
  }
  return [capture_clock_pins $patterns]
}

# A copy of a clock driver (buffer or gate) beside the given sinks: the
# copy takes the driver's inputs and a new output net, and the sinks move
# to it. The test enable may come from another net (its own registers').
proc copy_driver {driver name sinks {sce_net NULL}} {
  set copy [odb::dbInst_create [block] [$driver getMaster] $name]
  set output [odb::dbNet_create [block] ${name}_out]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [$copy findITerm $pin_name]
    if {[$iterm isOutputSignal]} {
      $pin connect $output
    } elseif {$pin_name eq "SCE" && $sce_net ne "NULL"} {
      $pin connect $sce_net
    } else {
      $pin connect $net
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  $copy setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $copy setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return $copy
}

# Aim at ss for a target: the middle of the range of offsets at ss that
# meet the target within the window at both corners, where an offset made
# of delay is SCHEDULE_CORNER_RATIO times smaller at ff (clocking
# document, section 2.1)
proc aim_at_ss {target} {
  global SCHEDULE_WINDOW SCHEDULE_CORNER_RATIO
  set low  [expr {max($target - $SCHEDULE_WINDOW, $SCHEDULE_CORNER_RATIO * ($target - $SCHEDULE_WINDOW))}]
  set high [expr {min($target + $SCHEDULE_WINDOW, $SCHEDULE_CORNER_RATIO * ($target + $SCHEDULE_WINDOW))}]
  if {$low > $high} {
    error "target $target ns cannot be met at both corners"
  }
  return [expr {($low + $high) / 2.0}]
}

# A scheduled group's size ladder, by its entry's kind: an SRAM pin's own
# buffer or a capture group's
proc size_list {kind} {
  global SCHEDULE_PIN_SIZES SCHEDULE_CAPTURE_SIZES
  return [expr {$kind eq "macro" ? $SCHEDULE_PIN_SIZES : $SCHEDULE_CAPTURE_SIZES}]
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Clock pins of the flops of a clock, in the database's order
proc clock_flop_pins {clock} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst]} {
      set name [pin_name [$inst findITerm CLK]]
      if {[clock_of_pin $name] eq $clock} {
        lappend names $name
      }
    }
  }
  return $names
}

# Mean arrival at the named pins. The arrival comes from `arrival_of`, a
# command that takes the pin's name: the worst over the loaded corners
# unless another is given.
proc mean_of {names {arrival_of arrival}} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [{*}$arrival_of $name]}]
  }
  return [expr {$total / [llength $names]}]
}

# Mean arrival at the flops of a clock, scheduled pins left out, by
# `arrival_of` as for mean_of
proc mean_arrival {clock skip_names {arrival_of arrival}} {
  array set skip {}
  foreach name $skip_names {
    set skip($name) 1
  }
  set names {}
  foreach name [clock_flop_pins $clock] {
    if {![info exists skip($name)]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "no unscheduled flop on $clock"
  }
  return [mean_of $names $arrival_of]
}

# ==========================================================================
# Pin cuts missing from the cell LEF
# ==========================================================================
# Each mcon of PIN_CUTS becomes an obstruction of its master, so that the
# router keeps its own vias off it (the router's database takes no new
# shape on a pin port). Masters not in the design are passed over; a
# listed port that is not found stops the stage.
proc li1_port {mterm li1} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "li1" && $rect eq $li1} {
        return $mpin
      }
    }
  }
  return NULL
}

proc add_pin_cuts {} {
  global PIN_CUTS
  set db [ord::get_db]
  set mcon [[$db getTech] findLayer mcon]
  set added 0
  foreach entry $PIN_CUTS {
    lassign $entry master_name pin_name li1 cut
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set li1_dbu {}
    foreach value $li1 {
      lappend li1_dbu [dbu $value]
    }
    set mpin [li1_port [$master findMTerm $pin_name] $li1_dbu]
    if {$mpin eq "NULL"} {
      error "PIN_CUTS: no li1 port $li1 on $master_name/$pin_name"
    }
    lassign $cut x1 y1 x2 y2
    odb::dbBox_create $master $mcon [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    incr added
  }
  puts "PIN_CUTS added $added"
}

# ==========================================================================
# Final views
# ==========================================================================
# final.def; final.v without fill and tap cells, which have no function;
# and final.gds: the cell and SRAM GDS merged into the DEF in KLayout, with
# the top's pin shapes copied from datatype 16 to 20, where the kit's rules
# look for them.
proc write_final_views {} {
  global OUT TOP PLATFORM TECH_LEF SC_LEF SRAM_CELLS FILL_CELLS TAP_CELL
  write_def $OUT/final.def
  write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL]] $OUT/final.v

  set lyt $OUT/klayout.lyt
  set sram_lefs {}
  set sram_gds {}
  foreach cell $SRAM_CELLS {
    lappend sram_lefs [sram_view $cell .lef]
    lappend sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$cell.gds
  }

  # The technology names its LEFs by absolute path: relative ones count
  # from the DEF's folder, and a missed LEF loses the vias with a warning
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $PLATFORM/sky130hd.lyt --output $lyt \
    --lef-files $TECH_LEF $SC_LEF {*}$sram_lefs --reference-dir $OUT

  exec klayout -zz -rd design_name=$TOP -rd in_def=$OUT/final.def \
    -rd "in_files=$PLATFORM/gds/sky130_fd_sc_hd.gds $sram_gds" \
    -rd seal_file= -rd out_file=$OUT/final.merged.gds -rd tech_file=$lyt \
    -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  set pin_script [open $OUT/gds_pins.py w]
  puts $pin_script {import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 16:
        target = layout.layer(info.layer, 20)
        top.shapes(target).insert(top.shapes(index))
layout.write(target_file)
print("pins copied to datatype 20")}
  close $pin_script
  exec klayout -zz -rd source=$OUT/final.merged.gds -rd target_file=$OUT/final.gds \
    -r $OUT/gds_pins.py >@ stdout 2>@ stderr
}

# A line of a check_setup report that names a register clock pin on a tie
# cell's net (a spare flop's): such a pin has no clock by design
proc tied_clock_pin {line} {
  global TIE_CELL
  set name [string trim $line]
  set slash [string last / $name]
  if {$slash < 0} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$iterm getNet]]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $TIE_CELL}]
}

# The lines of a check_setup report less those tied clock pins, and less
# the count of unclocked pins where it counts those alone
proc untied_setup_lines {text} {
  set kept {}
  set tied 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[tied_clock_pin $line]} {
      incr tied
    } else {
      lappend kept $line
    }
  }
  set lines {}
  foreach line $kept {
    if {[regexp {There (are|is) ([0-9]+) unclocked register} $line -> verb count] && $count == $tied} {
      continue
    }
    lappend lines $line
  }
  if {$tied > 0} {
    puts "  $tied register clock pins on tie nets left out"
  }
  return $lines
}
