# ==========================================================================
# eco.mk : ECO 2, guarded timing registers, on release 2.1's layout
# ==========================================================================
# Release 2.2's make include. It runs at commit a1b33fd, whose Makefile
# includes it and whose rtl/ and tb/ are revision B's; revision C carries
# the change in its RTL, so the Makefile no longer includes this file.
# Paths count from the project's root.
# Targets: eco-src (patched RTL and bench), eco-synth, eco-patch, eco-layout,
# eco-equiv (the ECO netlist against the patched RTL), eco-guard (the
# directed run on revision B's and the patched RTL, with and without the
# synchroniser model), eco-measures, eco-handoff and eco-picture. Release
# 2.1's layout is built first (make route); no file of the ECO changes it.

ECO_DIR       := $(BUILD_DIR)/eco2
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/guard_rtl.patch eco/guard_bench.patch
ECO_MAP       := eco/guard_map.txt
ECO_CFG       := signoff/valerian_amc_eco2.toml
ECO_PNR       := $(ECO_DIR)/pnr
ECO_NETLIST   := $(ECO_DIR)/syn/$(TOP).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START     := $(PNR_DIR)/13_eco.odb
TB_FILES      := $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

.PHONY: eco-src eco-synth eco-patch eco-layout eco-equiv eco-guard eco-measures eco-handoff eco-picture

$(STAMP_DIR)/eco2_src.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES)

$(STAMP_DIR)/eco2_synth.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(RTL_FILES) $(ECO_PATCHES) $(SDC_FILES) tools/synth.tcl

$(STAMP_DIR)/eco2_patch.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ scripts/eco_spares.py scripts/eco_cones.py scripts/eco_slack.tcl \
	  $(ECO_MAP) tools/eco.mk

$(STAMP_DIR)/eco2_layout.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ flow/eco2_guard.tcl flow/eco_lib.tcl $(FLOW_COMMON)

# ==========================================================================
# Patched sources
# ==========================================================================
# rtl/ and tb/ are copied and patched under build/; the checkout's own
# files never change.
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMP_DIR)/eco2_src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -p1 -s < $(CURDIR)/$$patch || exit 1; done
	touch $@

# ==========================================================================
# Synthesis of the patched RTL, with the block's own script
# ==========================================================================
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMP_DIR)/eco2_synth.stamp $(ECO_SRC)/patched $(KIT_LIBS)
	mkdir -p $(ECO_DIR)/syn
	SYN_TOP=$(TOP) SYN_RTL="$(ECO_RTL_FILES)" SYN_SDC=$(SYN_SDC) SYN_KIT=$(KIT_DIR) SYN_DIR=$(ECO_DIR)/syn \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/syn/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/syn/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_DIR)/syn/synth.log

# ==========================================================================
# Patch of the routed layout on the spare cells
# ==========================================================================
# Setup slack at ss through each pin that the map moves, for the spare
# rule's order, then the cones mapped, proved and given their spares
eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/slack.txt: $(STAMP_DIR)/eco2_patch.stamp $(ECO_START)
	mkdir -p $(ECO_DIR)
	ECO_DB=$(ECO_START) ECO_SPEF=$(PNR_DIR)/13_eco.ss.spef ECO_MAP=$(ECO_MAP) ECO_SLACK=$@ \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/eco_slack.tcl > $(ECO_DIR)/slack.log 2>&1 \
	  || { grep 'SLACK' $(ECO_DIR)/slack.log; exit 1; }

$(ECO_DIR)/patch.tcl: $(STAMP_DIR)/eco2_patch.stamp $(ECO_NETLIST) $(ECO_DIR)/slack.txt $(ECO_START)
	$(PYTHON) scripts/eco_spares.py --routed $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  --new $(ECO_NETLIST) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) --map $(ECO_MAP) \
	  --slack $(ECO_DIR)/slack.txt --chains $(PNR_DIR)/scan_chains.txt --inserted scan_out \
	  --prefix eco2_ --tcl $@ --report $(ECO_DIR)/patch.txt

# ==========================================================================
# Layout
# ==========================================================================
eco-layout: $(ECO_PNR)/eco2.odb

$(ECO_PNR)/eco2.odb: $(STAMP_DIR)/eco2_layout.stamp $(ECO_DIR)/patch.tcl
	mkdir -p $(ECO_PNR)
	PNR_OUT=$(abspath $(ECO_PNR)) ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit flow/eco2_guard.tcl > $(ECO_PNR)/eco2.log 2>&1 \
	  || { tail -30 $(ECO_PNR)/eco2.log; exit 1; }
	grep -h '^STAGE\|^SLACK\|^ECO' $(ECO_PNR)/eco2.log

# ==========================================================================
# Directed run
# ==========================================================================
# The run guard must fail on revision B's RTL, by its own BENCH FAIL and
# not by a failed build, and pass on the patched RTL; then every run of the
# ECO's list passes on the patched RTL with the synchroniser model.
ECO_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'

eco-guard: $(ECO_SRC)/patched
	! BENCH_TB=$(ECO_SRC)/tb BENCH_OUT=$(ECO_DIR)/guard_revision_b tests/run_bench.sh "+test=guard"
	grep -q '^BENCH FAIL' $(ECO_DIR)/guard_revision_b/guard.log
	BENCH_RTL=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb BENCH_OUT=$(ECO_DIR)/guard_patched \
	  tests/run_bench.sh "+test=guard"
	$(ECO_RUNS) | tr '\n' '\0' | BENCH_META=1 BENCH_RTL=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb \
	  BENCH_OUT=$(ECO_DIR)/guard_meta xargs -0 tests/run_bench.sh

# ==========================================================================
# Equivalence of the ECO netlist (with scan) with the patched RTL
# ==========================================================================
# As equiv-place (tools.mk), with the job's folder moved under eco2/
ECO_EQ_DIR := $(ECO_DIR)/eq

eco-equiv: $(ECO_PNR)/eco2.odb $(ECO_SRC)/patched
	mkdir -p $(ECO_EQ_DIR)/in
	$(PYTHON) scripts/strip_scan_outputs.py $(ECO_PNR)/final.v $(ECO_EQ_DIR)/in/placed.v
	$(GATESYN) ref --top $(TOP) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) \
	  --remove-port scan_out -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.found \
	  $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|eqplace/|eco2/eq/|g' tools/eqcheck_place.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(realpath $(BUILD_DIR)) && $(EQCHECK) --config eco2/eq/job.yaml > eco2/eq/eqcheck.out 2>&1; \
	  status=$$?; tail -2 eco2/eq/eqcheck.out; exit $$status

# ==========================================================================
# The project's own measures on the ECO layout
# ==========================================================================
# The floorplan check reads release 2.1's placed layout: the ECO keeps
# every cell and its place ([frozen] base_layers). The chain flush runs on
# the ECO's netlist with its chain list, the new flop in it.
ECO_MEASURES := eco_equiv="$(MAKE) --no-print-directory eco-equiv" \
                clock_report="$(MAKE) --no-print-directory clock-report PNR_DIR=$(ECO_PNR) CLOCK_DB=$(ECO_PNR)/eco2.odb CLOCK_SPEF_STEM=$(ECO_PNR)/eco2" \
                hold_buffers="$(PYTHON) scripts/hold_buffers.py $(ECO_PNR)/final.def $(PNR_DIR)/*.hold_cells.txt $(ECO_PNR)/eco2.hold_cells.txt" \
                idle_power="$(PYTHON) scripts/power_ratio.py --netlist $(ECO_PNR)/final.v --def $(ECO_PNR)/final.def --bench $(ECO_SRC)/tb --out $(ECO_DIR)/power --sim $(ECO_DIR)/power/sim" \
                floorplan="$(MAKE) --no-print-directory floorplan-check" \
                scan_flush="$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan" \
                reset_xcheck="$(MAKE) --no-print-directory xcheck RTL_FILES='$(ECO_RTL_FILES)' XCHECK_DIR=$(ECO_DIR)/xcheck" \
                gray_spread="$(MAKE) --no-print-directory gray-spread PNR_DIR=$(ECO_PNR) CLOCK_DB=$(ECO_PNR)/eco2.odb CLOCK_SPEF_STEM=$(ECO_PNR)/eco2" \
                eco_guard="$(MAKE) --no-print-directory eco-guard"

eco-measures: $(ECO_PNR)/eco2.odb
	scripts/run_checks.sh $(ECO_MEASURES)

eco-handoff: $(ECO_PNR)/eco2.odb
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO_PNR) FINAL_STAGE=eco2 HANDOFF_DIR=$(ECO_DIR)/handoff

# ECO 2's layout with the spare cells that it uses marked, and their nets
ECO_USED = $(shell awk '$$3 ~ /^spare_/ {print $$3}' $(ECO_DIR)/patch.txt)

eco-picture: $(ECO_PNR)/eco2.odb
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(ECO_PNR)/final.def \
	  LAYOUT_PNG=doc/images/layout_eco2.png LAYOUT_TRUNK='$(ECO_USED)' \
	  LAYOUT_LABEL='ECO 2 spare cells, their nets'
