# ==========================================================================
# valerian_amc_views.sdc : functional constraints for the timing views
# ==========================================================================
# The functional mode without the boundary's driving cells. The timing
# model counts an input port's driving cell into every arc from that
# port, clock ports included, at the corner loaded. The chip that uses the
# views brings its own drivers, so the views are written without them.

# The boundary's driving cells are skipped while the functional file is
# read: set_driving_cell stands aside for a command that does nothing,
# and is put back afterwards. Every other line is read as it stands.
rename set_driving_cell amc_views_set_driving_cell
proc set_driving_cell {args} {}

# Functional mode, clocks, budgets and exceptions
source [file join [file dirname [info script]] valerian_amc_func.sdc]

# Driving cells restored
rename set_driving_cell {}
rename amc_views_set_driving_cell set_driving_cell
