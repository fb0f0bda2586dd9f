# ==========================================================================
# valerian_amc_common.sdc : clocks, budgets and exceptions of both modes
# ==========================================================================
# Sourced by the func and shift files, which set amc_mode and amc_period.
# Port budgets are shares of the port's clock, as the block's limits give
# them, so the same lines serve both modes. Read from the project's root in
# sign-off, and again by the router after the clock tree is built.

# ==========================================================================
# Clocks
# ==========================================================================

# Three mutually asynchronous roots, each on its own port
foreach clock {mclk aclk dclk} {
    create_clock -name $clock -period $amc_period($clock) [get_ports $clock]
}

# Setup uncertainty is 3% of each period, hold uncertainty 50 ps
foreach clock {mclk aclk dclk} {
    set_clock_uncertainty -setup [expr {0.03 * $amc_period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Ideal before the tree, propagated once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Mode
# ==========================================================================

# The test pins select the mode: 0 for function, 1 for scan shift, where
# the clock gates pass the clock and rst_n bypasses the reset synchronisers.
set test_level [expr {$amc_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# ==========================================================================
# Boundary
# ==========================================================================

# Loads of 10 fF, drivers of the size of a buf_4, clocks included
set_load -pin_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# On-chip variation: 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters

# ==========================================================================
# Slew limit
# ==========================================================================

# The kit's Liberty gives the SRAMs' address and mask pins a 0.04 ns slew
# limit that no cell meets. The timer takes limits on the design, not on
# pins, so the design limit is the cell library's own 1.5 ns, and the SRAM
# inputs are held to it too: the run-time copies of the SRAM Liberty drop
# the 0.04 ns pin limit and set 0.5 ns only as a library default, which
# the timer applies to output pins alone.
set_max_transition 1.5 [current_design]

# ==========================================================================
# Port budgets
# ==========================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
foreach clock {mclk aclk dclk} {
    set outside($clock) [at_mean_arrival $clock]
}

# Input budgets: ports, clock, share of the period
set input_budgets {
    {{samp_data samp_valid}                         aclk 0.40}
    {{trig_strobe trig_offset}                      aclk 0.50}
    {{dfi0_rddata dfi0_rddata_valid dfi0_init_complete} mclk 0.45}
    {{dfi1_rddata dfi1_rddata_valid dfi1_init_complete} mclk 0.45}
    {{rb_ready}                                     dclk 0.35}
    {{reg_req reg_we reg_addr reg_wdata}            mclk 0.55}
    {{scan_en test_mode}                            mclk 0.55}
    {{scan_in[0] scan_in[1]}                        aclk 0.55}
    {{scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} mclk 0.55}
    {{scan_in[7]}                                   dclk 0.55}
}

foreach budget $input_budgets {
    lassign $budget names clock share
    set ports [get_ports $names]
    set_input_delay {*}$outside($clock) -max [expr {$share * $amc_period($clock)}] $ports
    set_input_delay {*}$outside($clock) -min 0.0 $ports
}

# Output budgets: ports, clock, share of the period
set output_budgets {
    {{dfi0_address dfi0_bank dfi0_ras_n dfi0_cas_n dfi0_we_n dfi0_cs_n dfi0_cke dfi0_odt
      dfi0_reset_n dfi0_wrdata_en dfi0_wrdata dfi0_wrdata_mask dfi0_rddata_en
      dfi0_init_start}                              mclk 0.45}
    {{dfi1_address dfi1_bank dfi1_ras_n dfi1_cas_n dfi1_we_n dfi1_cs_n dfi1_cke dfi1_odt
      dfi1_reset_n dfi1_wrdata_en dfi1_wrdata dfi1_wrdata_mask dfi1_rddata_en
      dfi1_init_start}                              mclk 0.45}
    {{rb_data rb_valid}                             dclk 0.35}
    {{reg_rdata reg_ack}                            mclk 0.55}
    {{scan_out[0] scan_out[1]}                      aclk 0.55}
    {{scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} mclk 0.55}
    {{scan_out[7]}                                  dclk 0.55}
}

foreach budget $output_budgets {
    lassign $budget names clock share
    set ports [get_ports $names]
    set_output_delay {*}$outside($clock) -max [expr {$share * $amc_period($clock)}] $ports
    set_output_delay {*}$outside($clock) -min 0.0 $ports
}

# ==========================================================================
# Reset
# ==========================================================================

# rst_n is asynchronous. Its path to the synchronisers' clears (and, in
# shift, to every clear) is bounded by the shortest period. Removal is not
# checked: in function the synchronisers release the domains, and in shift
# the tester holds rst_n high.
set reset_bound [expr {min($amc_period(mclk), $amc_period(aclk), $amc_period(dclk))}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]

# Removal of the raw reset is left to the synchronisers, as above.
set_false_path -hold -from [get_ports rst_n]

# ==========================================================================
# Crossings
# ==========================================================================

# The clocks meet only at Gray pointers, synchronised levels and held
# words (specification, section 8). Each path is bounded by the shorter
# of the two periods, so the bits of a Gray code land within one cycle
# of either clock; the synchronisers take the place of the hold check.
set crossings {
    {aclk mclk}
    {mclk aclk}
    {mclk dclk}
    {dclk mclk}
}

foreach pair $crossings {
    lassign $pair source target
    set bound [expr {min($amc_period($source), $amc_period($target))}]

    # Crossing bound, as above
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $source] -to [get_clocks $target]

    # No hold check across the crossing, as above
    set_false_path -hold -from [get_clocks $source] -to [get_clocks $target]
}
