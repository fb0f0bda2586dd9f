# ==========================================================================
# handoff.tcl : hand-off views of the routed layout
# ==========================================================================
# Reads 12_trim.odb of the layout folder, the kit's cell Liberty of one
# corner, the SRAM views of build/kit and the views constraints. Writes to
# HANDOFF_OUT, one session a step (HANDOFF_STEP):
#   ss, tt, ff  the timing model valerian_amc_<corner>.lib; ss also the
#               abstract valerian_amc.lef; tt also the nominal parasitics
#               valerian_amc.tt.spef, extracted here, since the layout
#               stages extract the ss and ff corners only
#   check       reads the views back in a fresh session and prints one
#               CHECK line each; any failed check stops with an error
# One corner a session: with several corners loaded, the fast view takes
# the slow corner's clock-to-output delays. HANDOFF_DB names another
# routed database in place of 12_trim.odb; PNR_OUT another layout folder.

source [file join [file dirname [info script]] common.tcl]

set HANDOFF_DB    $OUT/12_trim.odb
set HANDOFF_OUT   $ROOT/build/handoff
set HANDOFF_SDC   $ROOT/constraints/valerian_amc_views.sdc
if {[info exists ::env(HANDOFF_DB)]}  { set HANDOFF_DB  $::env(HANDOFF_DB) }
if {[info exists ::env(HANDOFF_OUT)]} { set HANDOFF_OUT $::env(HANDOFF_OUT) }
set HANDOFF_STEP  $::env(HANDOFF_STEP)

# Corner: cell Liberty, parasitics, name of the view
set HANDOFF_CORNERS [dict create \
  ss [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib \
       spef  $OUT/12_trim.ss.spef \
       view  valerian_amc_ss_100C_1v60] \
  tt [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__tt_025C_1v80.lib \
       spef  $HANDOFF_OUT/valerian_amc.tt.spef \
       view  valerian_amc_tt_025C_1v80] \
  ff [dict create \
       lib   $SC_LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib \
       spef  $OUT/12_trim.ff.spef \
       view  valerian_amc_ff_n40C_1v95]]

# Nominal extraction rules for the typical corner
set HANDOFF_TT_RULES $RC_RULES_DIR/rules.openrcx.sky130A.nom.calibre

# Die of the fixed outline in um (integration notes, section 1); the abstract
# must match it and the routed layout's die
set HANDOFF_DIE_WIDTH  2414.08
set HANDOFF_DIE_HEIGHT 1743.52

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

# One corner's libraries, the routed layout and the views constraints
proc open_corner {corner} {
  global THREADS SRAM_CELLS HANDOFF_DB HANDOFF_SDC
  set_thread_count $THREADS
  read_liberty [corner_value $corner lib]
  foreach cell $SRAM_CELLS {
    read_liberty [sram_view $cell _TT_1p8V_25C.lib]
  }
  require_file $HANDOFF_DB
  read_db $HANDOFF_DB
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
  set ok [check_line lef_size $size_ok \
            [format "macro %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]]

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
# Step
# ==========================================================================
if {$HANDOFF_STEP eq "check"} {
  check_views
} elseif {[dict exists $HANDOFF_CORNERS $HANDOFF_STEP]} {
  write_corner $HANDOFF_STEP
} else {
  error "HANDOFF_STEP must be ss, tt, ff or check, not $HANDOFF_STEP"
}
