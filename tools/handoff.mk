# ==========================================================================
# handoff.mk : hand-off views of the routed layout
# ==========================================================================
# Included by the Makefile at the project's root; paths count from there.
# Targets: handoff (writes the views, then checks them) and handoff-check
# (checks the views already written).
#
# The views come from the routed layout as it stands in build/pnr; the
# target does not rebuild it (make route does). laypnr runs flow/handoff.tcl
# once a corner, since with several corners in one session the fast view
# takes the slow corner's clock-to-output delays, and once a mode for the
# constraints. Fresh sessions then read the views back, one for the
# abstract and the timing models and one a mode for the constraints.

LAYPNR          ?= laypnr
PNR_THREADS     ?= 4
PNR_DIR         ?= build/pnr
HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# Routed layout and its final views
HANDOFF_INPUTS  := $(PNR_DIR)/$(FINAL_STAGE).odb $(PNR_DIR)/final.gds $(PNR_DIR)/final.v \
                   $(PNR_DIR)/$(FINAL_STAGE).ss.spef $(PNR_DIR)/$(FINAL_STAGE).ff.spef

# Every view the target writes; each must exist and hold data. The
# constraints are written by the timer, one file a mode.
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),valerian_amc_$(mode).sdc)
HANDOFF_VIEWS   := valerian_amc.lef \
                   valerian_amc_ss_100C_1v60.lib \
                   valerian_amc_tt_025C_1v80.lib \
                   valerian_amc_ff_n40C_1v95.lib \
                   valerian_amc.gds \
                   valerian_amc.v \
                   valerian_amc.ss.spef \
                   valerian_amc.tt.spef \
                   valerian_amc.ff.spef \
                   $(addprefix sdc/,$(HANDOFF_SDC))

.PHONY: handoff handoff-check

# ==========================================================================
# Views
# ==========================================================================
# Old views are removed first, so that a failed run leaves none behind to
# pass the check.
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "HANDOFF FAIL missing or empty input $$input (make route)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc
	@for step in $(HANDOFF_CORNERS) $(HANDOFF_MODES); do \
	  echo "HANDOFF $$step"; \
	  HANDOFF_STEP=$$step HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) PNR_OUT=$(abspath $(PNR_DIR)) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$$step.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$step.log; exit 1; }; \
	  grep '^HANDOFF' $(HANDOFF_DIR)/$$step.log; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/valerian_amc.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/valerian_amc.v
	cp $(PNR_DIR)/$(FINAL_STAGE).ss.spef $(HANDOFF_DIR)/valerian_amc.ss.spef
	cp $(PNR_DIR)/$(FINAL_STAGE).ff.spef $(HANDOFF_DIR)/valerian_amc.ff.spef
	$(handoff_checks)

# ==========================================================================
# Checks
# ==========================================================================
# Every view present and not empty; then the abstract and the timing
# models read back in a fresh session (flow/handoff.tcl, step check), and
# each mode's constraints in a fresh session of their own (check_func,
# check_shift), which sources no script. Each session runs even if an
# earlier one failed.
define handoff_checks
@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then \
	    echo "CHECK PASS view $$view $$(stat -c %s $(HANDOFF_DIR)/$$view) bytes"; \
	  else \
	    echo "CHECK FAIL view $$view missing or empty"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1
@failed=0; \
	for step in check $(addprefix check_,$(HANDOFF_MODES)); do \
	  HANDOFF_STEP=$$step HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) PNR_OUT=$(abspath $(PNR_DIR)) \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$$step.log 2>&1; \
	  status=$$?; \
	  grep '^CHECK' $(HANDOFF_DIR)/$$step.log; \
	  [ $$status -eq 0 ] || { grep -v '^CHECK' $(HANDOFF_DIR)/$$step.log | tail -5; failed=1; }; \
	done; \
	exit $$failed
endef

handoff-check:
	$(handoff_checks)
