# ==========================================================================
# valerian_amc_func.sdc : functional mode constraints
# ==========================================================================

# Mode and periods in ns
set amc_mode           func
set amc_period(mclk)   12.0
set amc_period(aclk)   16.0
set amc_period(dclk)   20.0

# Clocks, budgets and exceptions
source [file join [file dirname [info script]] valerian_amc_common.sdc]
