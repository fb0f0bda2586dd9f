# ==========================================================================
# eco.mk : ECO 1, count clears, on release 1.1's routed layout
# ==========================================================================
# Included by the Makefile at the project's root; paths count from there.
# Targets: eco-src (patched RTL and bench), eco-synth, eco-patch, eco-layout,
# eco-equiv (the ECO netlist against the patched RTL), eco-meta (the directed run with the synchroniser model, on the released
# and the patched RTL), eco-measures and eco-handoff. Release 1.1's layout is built first (make route); no
# file of the ECO changes it.

ECO_DIR       := $(BUILD_DIR)/eco1
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/counts_rtl.patch eco/counts_bench.patch
ECO_CFG       := signoff/valerian_amc_eco1.toml
ECO_PNR       := $(ECO_DIR)/pnr
ECO_NETLIST   := $(ECO_DIR)/syn/$(TOP).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TB_FILES      := $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

# The read-data registers whose next state the patch changes (bits 15:0);
# the clear flags are new and are found by the patch script itself
ECO_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_regs.reg_rdata[$(bit)])

.PHONY: eco-src eco-synth eco-patch eco-layout eco-equiv eco-meta eco-measures eco-handoff

$(STAMP_DIR)/eco1_src.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES)

$(STAMP_DIR)/eco1_synth.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(RTL_FILES) $(ECO_PATCHES) $(SDC_FILES) tools/synth.tcl

$(STAMP_DIR)/eco1_patch.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ scripts/eco_cones.py tools/eco.mk

$(STAMP_DIR)/eco1_layout.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ flow/eco1_counts.tcl $(FLOW_COMMON)

# ==========================================================================
# Patched sources
# ==========================================================================
# rtl/ and tb/ are copied and patched under build/; the checkout's own
# files never change.
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMP_DIR)/eco1_src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -p1 -s < $(CURDIR)/$$patch || exit 1; done
	touch $@

# ==========================================================================
# Synthesis of the patched RTL, with the block's own script
# ==========================================================================
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMP_DIR)/eco1_synth.stamp $(ECO_SRC)/patched $(KIT_LIBS)
	mkdir -p $(ECO_DIR)/syn
	SYN_TOP=$(TOP) SYN_RTL="$(ECO_RTL_FILES)" SYN_SDC=$(SYN_SDC) SYN_KIT=$(KIT_DIR) SYN_DIR=$(ECO_DIR)/syn \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/syn/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/syn/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_DIR)/syn/synth.log

# ==========================================================================
# Patch of the routed layout
# ==========================================================================
eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(STAMP_DIR)/eco1_patch.stamp $(ECO_NETLIST) $(PNR_DIR)/13_eco.odb
	$(PYTHON) scripts/eco_cones.py --routed $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  --new $(ECO_NETLIST) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) \
	  --inserted scan_out $(addprefix --register ,$(ECO_REGISTERS)) \
	  --tcl $@ --report $(ECO_DIR)/patch.txt

# ==========================================================================
# Layout
# ==========================================================================
eco-layout: $(ECO_PNR)/eco1.odb

$(ECO_PNR)/eco1.odb: $(STAMP_DIR)/eco1_layout.stamp $(ECO_DIR)/patch.tcl
	mkdir -p $(ECO_PNR)
	PNR_OUT=$(abspath $(ECO_PNR)) ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) \
	  $(LAYPNR) -threads $(PNR_THREADS) -exit flow/eco1_counts.tcl > $(ECO_PNR)/eco1.log 2>&1 \
	  || { tail -30 $(ECO_PNR)/eco1.log; exit 1; }
	grep -h '^STAGE\|^SLACK\|^ECO\|^HOLD' $(ECO_PNR)/eco1.log

# ==========================================================================
# Directed run with the synchroniser model
# ==========================================================================
# The directed run must fail on the released RTL, by its own BENCH FAIL
# and not by a failed build, and pass on the patched one; then every run of
# the bench passes with the model on the patched RTL, once as the bench's
# clocks stand and once with aclk moved 1 ns, since at the bench's own
# phases no aclk edge falls within an mclk capture's aperture.
ECO_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'

eco-meta: $(ECO_SRC)/patched
	! tests/meta/run_meta.sh rtl $(ECO_SRC)/tb $(ECO_DIR)/meta_released "+test=counts"
	grep -q '^BENCH FAIL' $(ECO_DIR)/meta_released/counts.log
	tests/meta/run_meta.sh $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/meta_patched "+test=counts"
	$(ECO_RUNS) | tr '\n' '\0' | xargs -0 tests/meta/run_meta.sh $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/meta_all
	$(ECO_RUNS) | sed 's/$$/ +aclk_shift_ns=1.0/' | tr '\n' '\0' | \
	  xargs -0 tests/meta/run_meta.sh $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DIR)/meta_shifted

# ==========================================================================
# Equivalence of the ECO netlist (with scan) with the patched RTL
# ==========================================================================
# As equiv-place (tools.mk), with the job's folder moved under eco1/
ECO_EQ_DIR := $(ECO_DIR)/eq

eco-equiv: $(ECO_PNR)/eco1.odb
	mkdir -p $(ECO_EQ_DIR)/in
	$(PYTHON) scripts/strip_scan_outputs.py $(ECO_PNR)/final.v $(ECO_EQ_DIR)/in/placed.v
	$(GATESYN) ref --top $(TOP) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) \
	  --remove-port scan_out -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.found \
	  $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|eqplace/|eco1/eq/|g' tools/eqcheck_place.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(realpath $(BUILD_DIR)) && $(EQCHECK) --config eco1/eq/job.yaml > eco1/eq/eqcheck.out 2>&1; \
	  status=$$?; tail -2 eco1/eq/eqcheck.out; exit $$status

# ==========================================================================
# The project's own measures on the ECO layout
# ==========================================================================
ECO_MEASURES := eco_equiv="$(MAKE) --no-print-directory eco-equiv" \
                clock_report="$(MAKE) --no-print-directory clock-report PNR_DIR=$(ECO_PNR) CLOCK_DB=$(ECO_PNR)/eco1.odb CLOCK_SPEF_STEM=$(ECO_PNR)/eco1" \
                hold_buffers="$(PYTHON) scripts/hold_buffers.py $(ECO_PNR)/final.def $(PNR_DIR)/*.hold_cells.txt $(ECO_PNR)/eco1.hold_cells.txt" \
                idle_power="$(PYTHON) scripts/power_ratio.py --netlist $(ECO_PNR)/final.v --def $(ECO_PNR)/final.def --out $(ECO_DIR)/power --sim $(ECO_DIR)/power/sim" \
                floorplan="$(PYTHON) scripts/check_floorplan.py" \
                scan_flush="$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan" \
                reset_xcheck="$(MAKE) --no-print-directory xcheck RTL_FILES='$(ECO_RTL_FILES)' XCHECK_DIR=$(ECO_DIR)/xcheck" \
                gray_spread="SPREAD_DB=$(ECO_PNR)/eco1.odb SPREAD_SPEF_STEM=$(ECO_PNR)/eco1 $(LAYPNR) -threads $(PNR_THREADS) -exit scripts/gray_spread.tcl"

eco-measures: $(ECO_PNR)/eco1.odb
	scripts/run_checks.sh $(ECO_MEASURES)

eco-handoff: $(ECO_PNR)/eco1.odb
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO_PNR) FINAL_STAGE=eco1 HANDOFF_DIR=$(ECO_DIR)/handoff
