# ==========================================================================
# flow.mk : layout stages run with laypnr
# ==========================================================================
# Included by the Makefile at the project's root; paths count from there.
# Targets: place (stages 1 to 6), route (7 to 12), eco (13), and the
# project's own measures: clock-report, gray-spread, hold-buffers,
# floorplan-check; regport-slack reports the register port's paths.
# Each stage is a rule whose output is build/pnr/N_name.odb; its log is
# build/pnr/N_name.log.

LAYPNR      ?= laypnr
PNR_THREADS := 4
PNR_DIR     := build/pnr
PYTHON      ?= python3
KLAYOUT_PY  ?= $(PYTHON_EXE)

# laypnr's own options, passed to the stages by name. Gate copies let
# the tree builder clone an integrated clock gate next to each far group
# of its registers (clock_tree_synthesis -clone_clock_gates).
export PNR_CTS_ARGS := -clone_clock_gates -sink_clustering_size 40

PLACE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail
ROUTE_STAGES := 7_cts 8_repair 9_route_global 10_route_detail 11_finish 12_trim
ECO_STAGES   := 13_eco

# Outline of the floorplan (flow/outline_*.tcl): 1.1, or 1.0. The outline's
# file joins the stamps, so a change of outline redoes every stage.
OUTLINE      ?= 1.1
export PNR_OUTLINE := $(OUTLINE)

FLOW_COMMON  := flow/common.tcl flow/settings.tcl flow/outline_$(OUTLINE).tcl

# Files that one stage reads besides its own script, in its stamp too:
# the outline's pin file, the spare-cell script
STAGE_SOURCES_1_floorplan := $(wildcard flow/pins_$(OUTLINE).txt)
STAGE_SOURCES_6_place_detail := flow/spare_cells.tcl

.PHONY: place route eco clock-report regport-slack gray-spread hold-buffers floorplan-check

# The routed layout's last stage: the trim on outline 1.0, the repair
# round after it on outline 1.1, where the trim's changes left the reset's
# recovery path into the registers 0.28 ns and a scan output 0.22 ns short
# at ss, and the repair round met both (run record 010)
FINAL_STAGE_1.0 := 12_trim
FINAL_STAGE_1.1 := 13_eco
FINAL_STAGE     := $(FINAL_STAGE_$(OUTLINE))
export PNR_FINAL_STAGE := $(FINAL_STAGE)

place: $(PNR_DIR)/6_place_detail.odb
route: $(PNR_DIR)/$(FINAL_STAGE).odb
eco:   $(PNR_DIR)/13_eco.odb

# One rule a stage: each reads the stage before it. The stamp changes only
# with the content of the stage's scripts (scripts/content_stamp.py).
define pnr_stage
$(STAMP_DIR)/flow_$(1).stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $$@ flow/$(1).tcl $$(STAGE_SOURCES_$(1)) $(FLOW_COMMON)

$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/flow_$(1).stamp $(2)
	mkdir -p $(PNR_DIR)
	$(LAYPNR) -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
	grep -h '^STAGE\|^PINS\|^SLACK\|^UTIL\|^BAND\|^OUTLINE\|^OFFSET\|^ROUTE\|^HOLD\|^TRUNK\|^TRIM\|^SPARE' $(PNR_DIR)/$(1).log
endef

$(eval $(call pnr_stage,1_floorplan,$(SYN_NETLIST) $(KIT_LIBS) $(KIT_LEFS)))
$(eval $(call pnr_stage,2_pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan_swap,$(PNR_DIR)/2_pdn.odb))
$(eval $(call pnr_stage,4_place_global,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_scan_stitch,$(PNR_DIR)/4_place_global.odb))
$(eval $(call pnr_stage,6_place_detail,$(PNR_DIR)/5_scan_stitch.odb))
$(eval $(call pnr_stage,7_cts,$(PNR_DIR)/6_place_detail.odb))
$(eval $(call pnr_stage,8_repair,$(PNR_DIR)/7_cts.odb))
$(eval $(call pnr_stage,9_route_global,$(PNR_DIR)/8_repair.odb))
$(eval $(call pnr_stage,10_route_detail,$(PNR_DIR)/9_route_global.odb))
$(eval $(call pnr_stage,11_finish,$(PNR_DIR)/10_route_detail.odb))
$(eval $(call pnr_stage,12_trim,$(PNR_DIR)/11_finish.odb))
$(eval $(call pnr_stage,13_eco,$(PNR_DIR)/12_trim.odb))

# ==========================================================================
# Measures
# ==========================================================================
# The clock report runs once a corner, on the finished layout's parasitics
CLOCK_DB ?= $(PNR_DIR)/$(FINAL_STAGE).odb
CLOCK_SPEF_STEM ?= $(PNR_DIR)/$(FINAL_STAGE)

# Both corners are reported even when the first misses
clock-report:
	failed=0; \
	for corner in ss ff; do \
	  CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_CORNER=$$corner \
	  CLOCK_REPORT_SPEF=$(CLOCK_SPEF_STEM).$$corner.spef \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/clock_report.$$corner.txt 2>&1 || failed=1; \
	  grep '^PASS\|^FAIL\|^CLOCK' $(PNR_DIR)/clock_report.$$corner.txt; \
	done; \
	exit $$failed

# Register port's path sets on the last stage's parasitics, both corners
regport-slack:
	for corner in ss ff; do \
	  REGPORT_DB=$(CLOCK_DB) REGPORT_SPEF=$(CLOCK_SPEF_STEM).$$corner.spef REGPORT_CORNER=$$corner \
	    $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/regport_slack.tcl > $(PNR_DIR)/regport_slack.$$corner.txt 2>&1 \
	    || { grep REGPORT $(PNR_DIR)/regport_slack.$$corner.txt; exit 1; }; \
	  grep '^SLACK' $(PNR_DIR)/regport_slack.$$corner.txt | sed "s/^/$$corner /"; \
	done

# Spread of the count buses' synchroniser clocks (DROPS and REFUSED)
gray-spread:
	SPREAD_DB=$(CLOCK_DB) SPREAD_SPEF_STEM=$(CLOCK_SPEF_STEM) \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/gray_spread.tcl > $(PNR_DIR)/gray_spread.txt 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^GRAY' $(PNR_DIR)/gray_spread.txt; exit $$status

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py $(PNR_DIR)/final.def $(wildcard $(PNR_DIR)/*.hold_cells.txt)

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py
