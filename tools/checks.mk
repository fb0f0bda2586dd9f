# ==========================================================================
# checks.mk : checks of the placed design in the router
# ==========================================================================
# Included by the Makefile at the project's root. Target: check-placed,
# which runs flow/check_placed.tcl on the placed stage in both modes.

LAYPNR        ?= laypnr
CHECK_STAGE   ?= 6_place_detail

.PHONY: check-placed

check-placed:
	for mode in func shift; do \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(LAYPNR) -exit flow/check_placed.tcl \
	    > $(BUILD_DIR)/pnr/check_placed_$$mode.log 2>&1 || { grep CHECK $(BUILD_DIR)/pnr/check_placed_$$mode.log; exit 1; }; \
	  grep CHECK $(BUILD_DIR)/pnr/check_placed_$$mode.log; \
	done
