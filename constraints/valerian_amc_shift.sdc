# ==========================================================================
# valerian_amc_shift.sdc : scan shift mode constraints
# ==========================================================================

# Mode and periods in ns: all three roots shift at 25 MHz
set amc_mode           shift
set amc_period(mclk)   40.0
set amc_period(aclk)   40.0
set amc_period(dclk)   40.0

# Clocks, budgets and exceptions
source [file join [file dirname [info script]] valerian_amc_common.sdc]
