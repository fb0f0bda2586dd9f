# ==========================================================================
# handoff.tcl : hand-off views of the routed layout
# ==========================================================================
# Reads the routed layout's last stage (PNR_FINAL_STAGE: 12_trim or
# 13_eco, by outline) of the layout folder, the kit's cell Liberty of one
# corner, the SRAM views of build/kit and the constraints. Writes to
# HANDOFF_OUT, one session a step (HANDOFF_STEP):
#   ss, tt, ff  the timing model valerian_amc_<corner>.lib; ss also the
#               abstract valerian_amc.lef; tt also the nominal parasitics
#               valerian_amc.tt.spef, extracted here, since the layout
#               stages extract the ss and ff corners only
#   func, shift the mode's constraints as the timer holds them,
#               sdc/valerian_amc_<mode>.sdc, and the slacks and set-up
#               report of the project's constraints, <mode>.reference.rpt
#               and <mode>.setup.rpt, for the check below
#   check       reads the abstract and the timing models back in a fresh
#               session and prints one CHECK line each
#   check_func, check_shift
#               reads the mode's written constraints back in a fresh
#               session that sources no script, and prints one CHECK
#               line each
# Any failed check stops with an error. One corner a session: with several
# corners loaded, the fast view takes the slow corner's clock-to-output
# delays. HANDOFF_DB names another routed database in place of the last
# stage's; PNR_OUT another layout folder.

source [file join [file dirname [info script]] common.tcl]

set FINAL_STAGE   12_trim
if {[info exists ::env(PNR_FINAL_STAGE)]} { set FINAL_STAGE $::env(PNR_FINAL_STAGE) }
set HANDOFF_DB    $OUT/$FINAL_STAGE.odb
set HANDOFF_OUT   $ROOT/build/handoff
set HANDOFF_SDC   $ROOT/constraints/valerian_amc_views.sdc
if {[info exists ::env(HANDOFF_DB)]}  { set HANDOFF_DB  $::env(HANDOFF_DB) }
if {[info exists ::env(HANDOFF_OUT)]} { set HANDOFF_OUT $::env(HANDOFF_OUT) }
set HANDOFF_STEP  $::env(HANDOFF_STEP)

# Corner: cell Liberty, parasitics, name of the view
set HANDOFF_CORNERS [dict create \
  ss [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib \
       spef  $OUT/$FINAL_STAGE.ss.spef \
       view  valerian_amc_ss_100C_1v60] \
  tt [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__tt_025C_1v80.lib \
       spef  $HANDOFF_OUT/valerian_amc.tt.spef \
       view  valerian_amc_tt_025C_1v80] \
  ff [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib \
       spef  $OUT/$FINAL_STAGE.ff.spef \
       view  valerian_amc_ff_n40C_1v95]]

# Nominal extraction rules for the typical corner
set HANDOFF_TT_RULES $RC_RULES_DIR/rules.openrcx.sky130A.nom.calibre

# Die of the outline in the layout settings, in um: the core and its
# margin on each side. The abstract must match it and the routed die.
set HANDOFF_DIE_WIDTH  [expr {($CORE_SITES + 2 * $DIE_MARGIN_SITES) * $SITE_WIDTH}]
set HANDOFF_DIE_HEIGHT [expr {($CORE_ROWS + 2 * $DIE_MARGIN_ROWS) * $ROW_HEIGHT}]

# Modes handed off: the project's constraints of each, read at ss
set HANDOFF_MODES [dict create \
  func  $ROOT/constraints/valerian_amc_func.sdc \
  shift $ROOT/constraints/valerian_amc_shift.sdc]

# Two slacks are equal within this, in ns
set HANDOFF_SLACK_TOLERANCE 0.001

# ==========================================================================
# Writing one corner
# ==========================================================================
proc corner_value {corner key} {
  global HANDOFF_CORNERS
  return [dict get $HANDOFF_CORNERS $corner $key]
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty: $path"
  }
}

# One corner's libraries and the routed layout
proc open_layout {corner} {
  global THREADS SRAM_CELLS HANDOFF_DB
  set_thread_count $THREADS
  read_liberty [corner_value $corner lib]
  foreach cell $SRAM_CELLS {
    read_liberty [sram_view $cell _TT_1p8V_25C.lib]
  }
  require_file $HANDOFF_DB
  read_db $HANDOFF_DB
}

# The same with the views constraints
proc open_corner {corner} {
  global HANDOFF_SDC
  open_layout $corner
  set ::clock_tree_built 1
  read_sdc $HANDOFF_SDC
}

# Typical parasitics: the routed metal with the nominal rules
proc extract_typical {} {
  global HANDOFF_TT_RULES
  define_process_corner -ext_model_index 0 $HANDOFF_TT_RULES
  extract_parasitics -ext_model_file $HANDOFF_TT_RULES
  write_spef [corner_value tt spef]
}

proc write_corner {corner} {
  global HANDOFF_OUT TOP
  set start [clock seconds]
  file mkdir $HANDOFF_OUT
  open_corner $corner

  # Abstract, once
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $HANDOFF_OUT/$TOP.lef
  }

  # Parasitics
  if {$corner eq "tt"} {
    extract_typical
  }
  set spef [corner_value $corner spef]
  require_file $spef
  read_spef $spef

  # Timing model
  set view [corner_value $corner view]
  write_timing_model -library_name $view -cell_name $TOP $HANDOFF_OUT/$view.lib
  set seconds [expr {[clock seconds] - $start}]
  puts "HANDOFF $corner wrote $view.lib in $seconds s"
}

# ==========================================================================
# Writing one mode's constraints
# ==========================================================================
# The project's constraints take their port budgets from the sign-off
# command's script, which a chip without that command cannot read. The
# timer writes the constraints back as it holds them, with the reference
# pins that the script chose on the routed layout, and no script.

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

# Worst slack of a clock, in ns, or none: setup for max, hold for min
proc worst_slack {clock delay} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    return none
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
               -sort_by_slack -to [get_clocks $clock]]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.6f [get_property [lindex $paths 0] slack]]
}

# Slack lines of every clock: SLACK clock setup|hold value
proc slack_lines {} {
  set lines {}
  foreach clock {mclk aclk dclk} {
    lappend lines "SLACK $clock setup [worst_slack $clock max]"
    lappend lines "SLACK $clock hold [worst_slack $clock min]"
  }
  return [join $lines "\n"]
}

# Lines of captured output, less the router's notes: the first timing
# update after the parasitics prints one of its own
proc message_lines {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# check_setup's warnings as text, empty when it finds nothing
proc setup_report {args} {
  sta::redirect_string_begin
  check_setup -verbose {*}$args
  return [join [message_lines [sta::redirect_string_end]] "\n"]
}

proc write_mode {mode} {
  global HANDOFF_OUT HANDOFF_MODES
  set start [clock seconds]
  file mkdir $HANDOFF_OUT/sdc
  open_layout ss
  set spef [corner_value ss spef]
  require_file $spef

  # Parasitics first, as sign-off reads them: the port-budget script
  # chooses its reference pins on the routed wires. The constraints' port
  # loads come after them, so they are read again.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [dict get $HANDOFF_MODES $mode]
  read_spef $spef

  # Constraints, and what the project's own give, for the check
  write_sdc -no_timestamp $HANDOFF_OUT/sdc/valerian_amc_$mode.sdc
  write_text $HANDOFF_OUT/$mode.reference.rpt [slack_lines]
  write_text $HANDOFF_OUT/$mode.setup.rpt [setup_report]
  set seconds [expr {[clock seconds] - $start}]
  puts "HANDOFF $mode wrote sdc/valerian_amc_$mode.sdc in $seconds s"
}

# ==========================================================================
# Checks in a fresh session
# ==========================================================================
proc check_line {name ok text} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts "CHECK $verdict $name $text"
  return $ok
}

# Port names of the routed top, bus bits as the views write them; with
# supplies for the abstract, without them for the timing models, which
# hold the supplies as power pins apart from the ports
proc top_ports {with_supplies} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$with_supplies || !$supply} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

proc master_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

proc list_difference {first second} {
  set missing {}
  foreach name $first {
    if {[lsearch -exact -sorted $second $name] < 0} {
      lappend missing $name
    }
  }
  return $missing
}

# The abstract: its size against the die, its pins against the ports
proc check_abstract {ports} {
  global HANDOFF_OUT TOP HANDOFF_DIE_WIDTH HANDOFF_DIE_HEIGHT
  set lef $HANDOFF_OUT/$TOP.lef
  require_file $lef
  read_lef -library $lef
  set master [[ord::get_db] findMaster $TOP]
  if {$master eq "NULL"} {
    return [check_line lef_read 0 "no macro $TOP in $lef"]
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set die [[block] getDieArea]
  set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
  set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

  # Equal within one database unit, 0.001 um
  set layout_ok [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
  set plan_ok [expr {abs($width - $HANDOFF_DIE_WIDTH) < 0.001 && abs($height - $HANDOFF_DIE_HEIGHT) < 0.001}]
  set size_ok [expr {$layout_ok && $plan_ok}]
  set text [format "macro %.3f x %.3f um, die %.3f x %.3f um, settings %.3f x %.3f um" \
              $width $height $die_width $die_height $HANDOFF_DIE_WIDTH $HANDOFF_DIE_HEIGHT]
  set ok [check_line lef_size $size_ok $text]

  set pins [master_pins $master]
  set missing [list_difference $ports $pins]
  set extra [list_difference $pins $ports]
  set pins_ok [expr {[llength $missing] == 0 && [llength $extra] == 0}]
  set text "[llength $pins] pins, [llength $ports] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  return [expr {[check_line lef_pins $pins_ok $text] && $ok}]
}

# Each timing model: read, one cell, its ports against the top's
proc check_timing_model {corner ports} {
  global HANDOFF_OUT TOP
  set view [corner_value $corner view]
  set path $HANDOFF_OUT/$view.lib
  require_file $path
  read_liberty $path
  set cell [get_lib_cells $view/$TOP]
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend pins [get_property $pin name]
  }
  set pins [lsort $pins]
  set missing [list_difference $ports $pins]
  set extra [list_difference $pins $ports]
  set ok [expr {[llength $pins] > 0 && [llength $missing] == 0 && [llength $extra] == 0}]
  set text "[llength $pins] pins, [llength $ports] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  return [check_line lib_$corner $ok $text]
}

# Latest clock tree delay of a clock port in a timing model's text, in ns:
# the largest value of the port's max_clock_tree_path table
proc clock_tree_delay {path clock} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in $path"
  }
  set arc [string first "max_clock_tree_path" $text $start]
  if {$arc < 0} {
    error "no clock tree delay of $clock in $path"
  }
  if {![regexp -start $arc {values\("([^"]+)"\)} $text -> values]} {
    error "no values of the clock tree delay of $clock in $path"
  }
  return [tcl::mathfunc::max {*}[split $values ,]]
}

# Each view holds its own corner's delays: the clock tree of each clock
# is slowest at ss and fastest at ff
proc check_corner_order {} {
  global HANDOFF_OUT
  set ok 1
  foreach clock {mclk aclk dclk} {
    set delays {}
    foreach corner {ss tt ff} {
      set view [corner_value $corner view]
      lappend delays [clock_tree_delay $HANDOFF_OUT/$view.lib $clock]
    }
    lassign $delays slow typical fast
    set ordered [expr {$slow > $typical && $typical > $fast}]
    set text [format "%s clock tree ss %.3f tt %.3f ff %.3f ns" $clock $slow $typical $fast]
    if {![check_line lib_corners $ordered $text]} {
      set ok 0
    }
  }
  return $ok
}

proc check_views {} {
  global HANDOFF_DB
  read_db $HANDOFF_DB
  set ok [check_abstract [top_ports 1]]
  foreach corner {ss tt ff} {
    if {![check_timing_model $corner [top_ports 0]]} {
      set ok 0
    }
  }
  if {![check_corner_order]} {
    set ok 0
  }
  if {!$ok} {
    error "hand-off views failed their checks"
  }
  puts "CHECK PASS all views"
}

# ==========================================================================
# Constraints checks in a fresh session
# ==========================================================================
# The session reads nothing but the libraries, the routed layout, the
# written constraints and the ss parasitics: no script is sourced.

# Install folder of the sign-off command, which the chip does not have
set HANDOFF_SIGNOFF_HOME /opt/signoff

# Commands of the port-budget script: none may exist in the session
set HANDOFF_BUDGET_COMMANDS {at_mean_arrival mean_clock_arrival}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The file as text: no source command, no path of the sign-off install
proc check_sdc_text {mode path} {
  global HANDOFF_SIGNOFF_HOME
  if {![file exists $path] || [file size $path] == 0} {
    return [check_line sdc_${mode}_text 0 "missing or empty: $path"]
  }
  set lines [split [string trimright [read_text $path]] "\n"]
  set sources 0
  set installs 0
  array set references {}
  foreach line $lines {
    if {[regexp {(^|[;\[])\s*source\s} $line]} {
      incr sources
    }
    if {[string first $HANDOFF_SIGNOFF_HOME $line] >= 0} {
      incr installs
    }
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      set references($pin) 1
    }
  }
  set ok [expr {$sources == 0 && $installs == 0}]
  set text "[llength $lines] lines, $sources source lines, $installs naming $HANDOFF_SIGNOFF_HOME,"
  append text " [array size references] reference pins"
  return [check_line sdc_${mode}_text $ok $text]
}

# Read the file: no error, no message, no port-budget command afterwards
proc check_sdc_read {mode path} {
  global HANDOFF_BUDGET_COMMANDS
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} error_text]
  set messages [message_lines [sta::redirect_string_end]]
  set defined {}
  foreach name $HANDOFF_BUDGET_COMMANDS {
    if {[llength [info commands $name]] > 0} {
      lappend defined $name
    }
  }
  set count [llength $messages]
  set ok [expr {!$failed && $count == 0 && [llength $defined] == 0}]
  if {!$failed} {
    set error_text none
  }
  if {[llength $defined] == 0} {
    set defined none
  }
  set text "error: $error_text; $count messages; port-budget commands in the session: $defined"
  if {$count > 0} {
    append text "; first: [lindex $messages 0]"
  }
  return [check_line sdc_${mode}_read $ok $text]
}

# check_setup: no unconstrained or unclocked endpoint but the spare flops'
# tied clocks, and no warning that the project's constraints do not give
# as well
proc check_sdc_setup {mode} {
  global HANDOFF_OUT
  set gaps [untied_setup_lines [setup_report -unconstrained_endpoints -no_clock]]
  set text "[llength $gaps] lines on unconstrained or unclocked endpoints"
  if {[llength $gaps] > 0} {
    append text ", first: [lindex $gaps 0]"
  }
  set ok [check_line sdc_${mode}_endpoints [expr {[llength $gaps] == 0}] $text]

  set reference_path $HANDOFF_OUT/$mode.setup.rpt
  require_file $reference_path
  set expected [string trim [read_text $reference_path]]
  set found [setup_report]
  set same [expr {$found eq $expected}]
  set lines [llength [split $found "\n"]]
  set text "$lines lines of check_setup, [expr {$same ? "as" : "unlike"}] the project's constraints"
  if {$lines > 0} {
    append text ", first: [lindex [split $found "\n"] 0]"
  }
  return [expr {[check_line sdc_${mode}_setup $same $text] && $ok}]
}

# Reference slacks of the write step: {clock check} -> value
proc reference_slacks {mode} {
  global HANDOFF_OUT
  set path $HANDOFF_OUT/$mode.reference.rpt
  require_file $path
  set slacks [dict create]
  foreach line [split [string trim [read_text $path]] "\n"] {
    if {![regexp {^SLACK (\S+) (setup|hold) (\S+)$} $line -> clock check value]} {
      error "unparsed line in $path: $line"
    }
    dict set slacks [list $clock $check] $value
  }
  return $slacks
}

# Two slacks, each a number in ns or none, equal within the tolerance
proc same_slack {first second} {
  global HANDOFF_SLACK_TOLERANCE
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return [expr {$first eq $second}]
  }
  return [expr {abs($first - $second) < $HANDOFF_SLACK_TOLERANCE}]
}

# Worst setup and hold slack of each clock against the project's own
proc check_sdc_slacks {mode} {
  set expected [reference_slacks $mode]
  set ok 1
  foreach clock {mclk aclk dclk} {
    set setup [worst_slack $clock max]
    set hold [worst_slack $clock min]
    set want_setup [dict get $expected [list $clock setup]]
    set want_hold [dict get $expected [list $clock hold]]
    set same [expr {[same_slack $setup $want_setup] && [same_slack $hold $want_hold]}]
    set text "$clock at ss setup $setup hold $hold ns, project's constraints $want_setup $want_hold ns"
    if {![check_line sdc_${mode}_slack $same $text]} {
      set ok 0
    }
  }
  return $ok
}

proc check_mode {mode} {
  global HANDOFF_OUT
  set path $HANDOFF_OUT/sdc/valerian_amc_$mode.sdc
  if {![check_sdc_text $mode $path]} {
    foreach name {read endpoints setup slack} {
      check_line sdc_${mode}_$name 0 "not run: the file is not read, as it fails the text check"
    }
    error "hand-off constraints of $mode failed their checks"
  }
  open_layout ss
  set ok [check_sdc_read $mode $path]
  set spef [corner_value ss spef]
  require_file $spef
  read_spef $spef
  if {![check_sdc_setup $mode]} {
    set ok 0
  }
  if {![check_sdc_slacks $mode]} {
    set ok 0
  }
  if {!$ok} {
    error "hand-off constraints of $mode failed their checks"
  }
  puts "CHECK PASS all constraints $mode"
}

# ==========================================================================
# Step
# ==========================================================================
set HANDOFF_CHECK_STEPS [dict create check_func func check_shift shift]
if {$HANDOFF_STEP eq "check"} {
  check_views
} elseif {[dict exists $HANDOFF_CORNERS $HANDOFF_STEP]} {
  write_corner $HANDOFF_STEP
} elseif {[dict exists $HANDOFF_MODES $HANDOFF_STEP]} {
  write_mode $HANDOFF_STEP
} elseif {[dict exists $HANDOFF_CHECK_STEPS $HANDOFF_STEP]} {
  check_mode [dict get $HANDOFF_CHECK_STEPS $HANDOFF_STEP]
} else {
  error "HANDOFF_STEP must be ss, tt, ff, func, shift, check, check_func or check_shift, not $HANDOFF_STEP"
}
