# ==========================================================================
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ==========================================================================
# Run from the project's root as 'gatesyn tools/synth.tcl' (tools.mk does).
# Reads, from the environment:
#   SYN_TOP    top module
#   SYN_RTL    RTL files in compile order (design.json's list)
#   SYN_SDC    constraints of the main mode
#   SYN_KIT    folder of the SRAMs' run-time Liberty copies (kit_views.py)
#   SYN_DIR    output folder
# Writes into SYN_DIR:
#   $top.v           flat netlist; generated names start with their unit's path
#   ref.v            word-level reference of the RTL, and ref.found
#   stages/ hints/   inner stages and hints for eqcheck
#   registers.tsv    fate of every register bit of the RTL
#   results.txt estimate.txt cell_usage.txt   reports
#   paths*.txt endpoints_*.txt                   paths, and each endpoint's slack
# Registers keep their names (register policy keep) and their polarity, so
# sign-off's RTL check and eqcheck pair them with the RTL. Units keep their
# borders so that cells are named by unit; the netlist is flat.

# ==========================================================================
# Settings
# ==========================================================================

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: environment variable $name is not set"
    }
    return $::env($name)
}

# The kit's flow bars these cells (probe cells, low-power cells)
proc kit_dont_use {config} {
    set handle [open $config r]
    set text [read $handle]
    close $handle
    set cells {}
    set in_list 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=} $line]} {
            set in_list 1
            regsub {^\s*export\s+DONT_USE_CELLS\s*\+?=} $line {} line
        }
        if {!$in_list} {
            continue
        }
        set continued [regexp {\\\s*$} $line]
        regsub {\\\s*$} $line {} line
        lappend cells {*}[regexp -all -inline {\S+} $line]
        if {!$continued} {
            set in_list 0
        }
    }
    if {![llength $cells]} {
        error "synth.tcl: no DONT_USE_CELLS found in $config"
    }
    return $cells
}

set top       [env_value SYN_TOP]
set rtl_files [env_value SYN_RTL]
set sdc_file  [env_value SYN_SDC]
set kit_dir   [env_value SYN_KIT]
set out_dir   [env_value SYN_DIR]
set pdk_root  [env_value PDK_ROOT]
set flow_home [env_value FLOW_HOME]

file mkdir $out_dir
set_thread_count 4

# ==========================================================================
# Libraries
# ==========================================================================

# Slow corner first: it sets the units and the timing of synthesis
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib

# SRAM copies without the address slew limit; typical is their only view
foreach lib [lsort [glob -nocomplain $kit_dir/sky130_sram_*.lib]] {
    read_liberty $lib
}
if {[llength [glob -nocomplain $kit_dir/sky130_sram_*.lib]] != 2} {
    error "synth.tcl: expected two SRAM views in $kit_dir; run kit_views.py"
}

# Technology LEF, for the wires of the layout estimate
read_lef -tech $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Cells that the kit's flow does not use
set_dont_use [kit_dont_use $flow_home/platforms/sky130hd/config.mk]

# Tie cells and the buffer between ports
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top $top {*}$rtl_files

# Each unit is built where it stands, with the whole design's timing, so
# every cell carries its unit's path; the netlist is written flat.
set_keep_hierarchy -all -in_place

# Registers pair by name with the RTL and store its value, not the complement
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The root clock gates, instantiated in the RTL (u_cg_mdp on mclk, u_cg_acq
# on aclk)
set root_gate_names {u_cg_acq u_cg_mdp}

# Units behind the root gates: the instances that hold a register whose
# clock comes from a root gate's output. An instance inside another one
# of them (a synchroniser in its unit) is covered by the outer one. A
# register at the top has no unit to name, and stops the run.
proc root_gated_units {gate_names} {
    array set is_clock_pin {}
    foreach pin [all_registers -clock_pins] {
        set is_clock_pin([get_full_name $pin]) 1
    }
    array set found {}
    foreach gate_name $gate_names {
        set gate [get_cells -quiet $gate_name]
        if {![llength $gate]} {
            error "synth.tcl: root clock gate $gate_name not found"
        }
        set outputs [get_pins -of_objects $gate -filter {direction == output}]
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            if {![info exists is_clock_pin([get_full_name $pin])]} {
                continue
            }
            set register [get_full_name [get_cells -of_objects $pin]]
            set path [split $register /]
            if {[llength $path] < 2} {
                error "synth.tcl: register $register at the top is behind $gate_name"
            }
            set found([join [lrange $path 0 end-1] /]) 1
        }
    }
    return [outermost [lsort [array names found]]]
}

# Instance paths less those that lie inside another path of the list
proc outermost {paths} {
    set kept {}
    foreach path $paths {
        set inside 0
        foreach other $paths {
            if {[string first $other/ $path] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $path
        }
    }
    return $kept
}

# Enable gates on registers of eight bits or more, with the scan-ready gate.
# Units on the root gates' clocks (mclk_g, aclk_g) get none: their gate
# already stops them when idle, a second gate only deepened their trees
# (mclk 8 to 13 levels, 1,269 gate copies, insertion 4.79 ns at ss on
# layout r41), and it lowered full-load power alone. The units are found
# from the RTL's clock nets, so they follow a change of the RTL.
set root_gated [root_gated_units $root_gate_names]
if {![llength $root_gated]} {
    error "synth.tcl: no register found behind the root clock gates $root_gate_names"
}
puts "synth.tcl: units behind the root clock gates, without inferred gates: $root_gated"
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 -except $root_gated

# Main mode constraints; the sign-off helper lies in /opt/signoff
read_sdc -read_dir /opt/signoff $sdc_file

# rst_n reaches every register's clear through the test-mode bypass of the
# reset synchronisers; case analysis does not remove that logic. gatesyn
# gates no enable, and keeps every enable multiplexer, behind a clear that
# an untimed input or a path exception reaches: under the SDC's own rst_n
# lines (a delay bound and a hold false path, no input delay) it gated 695
# bits of 10,121. For synthesis alone rst_n is timed as an mclk input, so
# the mclk domain's enables get gates. Layout and sign-off keep the SDC's
# lines. aclk and dclk stay ungated: their clears would see rst_n across a
# clock crossing, which is itself an exception.
unset_path_exceptions -from [get_ports rst_n]
set mclk_period [get_property [get_clocks mclk] period]
set_input_delay -clock mclk -max [expr {0.5 * $mclk_period}] [get_ports rst_n]

# The root clock gates are instantiated; keep them even where always open
set root_gates [get_cells -quiet $root_gate_names]
if {[llength $root_gates]} {
    set_dont_touch $root_gates
}

# ==========================================================================
# Synthesis
# ==========================================================================

write_reference -findings $out_dir/ref.found $out_dir/ref.v

synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_hints $out_dir/hints

# ==========================================================================
# Results
# ==========================================================================

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Worst paths of each clock in full, and every endpoint's slack in one line
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 5 -to [get_clocks $name] > $out_dir/paths_$name.txt
    report_checks -path_count 100000 -format end -to [get_clocks $name] > $out_dir/endpoints_$name.txt
}
report_results
