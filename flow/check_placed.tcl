# ==========================================================================
# check_placed.tcl : constraints, macros and supplies of a placed stage
# ==========================================================================
# Reads build/pnr/$CHECK_STAGE.odb with the constraints of $CHECK_MODE and
# fails (exit 1) on a constraint that matches nothing, an unconstrained or
# unclocked endpoint, a macro that is unplaced, outside the core or over
# another, and a supply pin of any instance that is not on a supply net.
# The CI runs it on the placed design in both modes.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
set sdc   $ROOT/constraints/valerian_amc_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set failures 0

proc verdict {name count detail} {
  global failures
  if {$count == 0} {
    puts "CHECK $name PASS"
  } else {
    puts "CHECK $name FAIL $count $detail"
    incr failures
  }
}

read_liberty $SLOW_LIB
foreach cell $SRAM_CELLS {
  read_liberty $SRAM_VIEWS/${cell}_TT_1p8V_25C.lib
}
read_db $OUT/$stage.odb

# Constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    puts "  $line"
    incr unmatched
  }
}
verdict "sdc_matches_$mode" $unmatched "constraint lines match nothing"

# Unconstrained and unclocked endpoints, the spare flops' tied clocks
# aside
foreach kind {unconstrained_endpoints no_clock} {
  sta::redirect_string_begin
  check_setup -$kind -verbose
  set kept [untied_setup_lines [string trim [sta::redirect_string_end]]]
  puts [join [lrange $kept 0 9] "\n"]
  verdict "${kind}_$mode" [llength $kept] "lines of check_setup"
}

# Macros: placed, inside the core, apart
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  macro [$inst getName] unplaced or outside the core"
    incr illegal
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  macros [$first getName] and [$second getName] overlap"
      incr illegal
    }
  }
}
verdict macros [expr {$illegal + ([llength $macros] == 9 ? 0 : 1)}] \
  "illegal macros ([llength $macros] found, 9 expected)"

# Supply pins on supply nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
      incr open_supplies
    }
  }
}
verdict supplies $open_supplies "supply pins off the grid nets"

if {$failures > 0} {
  puts "CHECK_PLACED FAIL $failures"
  exit 1
}
puts "CHECK_PLACED PASS"
