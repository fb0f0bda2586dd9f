# ==========================================================================
# Makefile : build, test and sign-off of valerian_amc
# ==========================================================================
# make test      checks that CI runs on every landing (README)
# make ci        test, then synthesis, placement and the placed checks
# make place     layout stages to detailed placement
# make route     clock trees, repair, routing and the final views
# make model     reference-model tests and protocol models (outside CI)
# make proof     scheduler proofs against changed copies (also in test)
# make bench-meta the bench with the synchroniser model (outside CI)
# make signoff   every stage from a clean checkout, the sign-off run, the
#                project's own measures and the hand-off views
# make handoff   the hand-off views from the routed layout
# make layout-picture
#                the README's layout picture from the routed DEF

PYTHON      ?= python3
SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/valerian_amc.toml

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/scan.mk
include tools/flow.mk
include tools/handoff.mk

.PHONY: test ci model signoff unit power-ratio layout-picture proof bench-meta

# ==========================================================================
# Checks on every landing
# ==========================================================================

UNIT_CHECKS := unit_sched=tests/unit/run_sched.sh \
               unit_datapath=tests/unit/run_dp.sh \
               unit_record=tests/unit/run_rec.sh \
               unit_readback=tests/unit/run_rb.sh

FUNCTION_CHECKS := model_tests="$(PYTHON) -m pytest -q -p no:cacheprovider model" \
                   model_cases="$(PYTHON) model/gen_cases.py --check" \
                   sched_proof="$(PYTHON) tests/formal/sched_proof.py" \
                   reset_xcheck="$(MAKE) --no-print-directory xcheck" \
                   signoff_function="$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/function"

test:
	scripts/run_checks.sh $(UNIT_CHECKS) $(FUNCTION_CHECKS)

unit:
	scripts/run_checks.sh $(UNIT_CHECKS)

# Scheduler against changed copies of itself: the proofs that answer a
# mutant no legal use of the ports can tell apart, and their controls
proof:
	$(PYTHON) tests/formal/sched_proof.py

# The bench with the synchroniser model in place of every amc_sync. The
# run counts must first fail on release 1.1's RTL with reads that mix two
# counts, which only the model makes, and the run startfull there without
# the model, with the three words that release 1.1 drops at a start after
# a stop with the write FIFOs full (design review, E1-1); then every run
# must pass with the model, once at the bench's own clock phases and once
# with aclk moved 1 ns, since at the own phases no aclk edge falls within
# an mclk capture's aperture.
#
# Release 2.2's RTL (release 2.1's with ECO 2's patch) must fail the runs
# readback_end, dcmd and stopped_reads and the run lastword with the write
# FIFOs' pointer crossing 6 ns late, and 10 ns late with aclk moved 1 ns,
# each with its own failed check; this RTL must pass lastword with the
# pointer 6, 10 and 12 ns late at both sets of phases. The delay stands
# for a routed aclk to mclk path of the write pointer that is slower than
# the stop acknowledgement's: the constraints bound each crossing path by
# 12 ns and none against another. Release 2.2 reads ID 0x414D4321, so
# every run there also fails on the ID, and only the new runs go there.
BENCH_META_DIR ?= $(BUILD_DIR)/bench_meta
RELEASE_1_1    := ea3e7c9
RELEASE_2_2    := a1b33fd
BENCH_RUNS      = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
LATE_WPTR      := +test=lastword +sync_delay_inst=u_wfifo.u_sync_wptr +sync_delay_ns=
LATE_WPTR_LOG  := lastword_sync_delay_inst_u_wfifo.u_sync_wptr_sync_delay_ns_
RELEASE_2_2_OUT = $(BENCH_META_DIR)/released_2_2

bench-meta:
	rm -rf $(BENCH_META_DIR)/release_1_1
	mkdir -p $(BENCH_META_DIR)/release_1_1
	git archive $(RELEASE_1_1) rtl | tar -x -C $(BENCH_META_DIR)/release_1_1
	! BENCH_RTL=$(BENCH_META_DIR)/release_1_1/rtl BENCH_OUT=$(BENCH_META_DIR)/released_plain \
	  BENCH_ARGS=+reg_ack_cycle=1 tests/run_bench.sh "+test=startfull"
	grep -q 'CHECK FAILED: start [0-9]* after a stop with the write FIFOs full: DROPS 3' \
	  $(BENCH_META_DIR)/released_plain/startfull_reg_ack_cycle_1.log
	! BENCH_META=1 BENCH_RTL=$(BENCH_META_DIR)/release_1_1/rtl BENCH_OUT=$(BENCH_META_DIR)/released \
	  BENCH_ARGS=+reg_ack_cycle=1 tests/run_bench.sh "+test=counts"
	grep -q '^BENCH FAIL' $(BENCH_META_DIR)/released/counts_reg_ack_cycle_1.log
	grep -Eq '^FIGURE counts_reads_neither [1-9]' $(BENCH_META_DIR)/released/counts_reg_ack_cycle_1.log
	rm -rf $(BENCH_META_DIR)/release_2_2
	mkdir -p $(BENCH_META_DIR)/release_2_2
	git archive $(RELEASE_2_2) rtl | tar -x -C $(BENCH_META_DIR)/release_2_2
	cd $(BENCH_META_DIR)/release_2_2 && patch -p1 < $(CURDIR)/eco/guard_rtl.patch
	! BENCH_META=1 BENCH_RTL=$(BENCH_META_DIR)/release_2_2/rtl BENCH_OUT=$(RELEASE_2_2_OUT) \
	  tests/run_bench.sh "+test=readback_end" "+test=dcmd" "+test=stopped_reads" \
	  "$(LATE_WPTR)6" "$(LATE_WPTR)10 +aclk_shift_ns=1.0"
	grep -q 'CHECK FAILED: readback_end d [0-9]*: .*hold granted: STATUS' $(RELEASE_2_2_OUT)/readback_end.log
	grep -q 'CHECK FAILED: .*tRFC: direct MRS [0-9]* tCK after REF' $(RELEASE_2_2_OUT)/dcmd.log
	grep -q 'CHECK FAILED: .*direct MRS with the write data of a WR still to leave the DFI' $(RELEASE_2_2_OUT)/dcmd.log
	grep -q 'CHECK FAILED: STATUS.stopped read as 1 with a DFI transfer' $(RELEASE_2_2_OUT)/stopped_reads.log
	grep -q 'CHECK FAILED: lastword [0-9]*: STATUS.stopped read as 1' $(RELEASE_2_2_OUT)/$(LATE_WPTR_LOG)6.log
	grep -q 'CHECK FAILED: lastword [0-9]*: STATUS.stopped read as 1' \
	  $(RELEASE_2_2_OUT)/$(LATE_WPTR_LOG)10_aclk_shift_ns_1.0.log
	{ $(BENCH_RUNS); $(BENCH_RUNS) | sed 's/$$/ +aclk_shift_ns=1.0/'; \
	  for ns in 6 10 12; do echo "$(LATE_WPTR)$$ns"; echo "$(LATE_WPTR)$$ns +aclk_shift_ns=1.0"; done; } | \
	  tr '\n' '\0' | \
	  BENCH_META=1 BENCH_OUT=$(BENCH_META_DIR)/current xargs -0 tests/run_bench.sh

# ==========================================================================
# CI: the checks above, then synthesis and placement
# ==========================================================================

PLACED_DEF := build/pnr/6_place_detail.def

LAYOUT_CHECKS := synthesis="$(MAKE) --no-print-directory synth" \
                 equiv_synth="$(MAKE) --no-print-directory equiv" \
                 placement="$(MAKE) --no-print-directory place" \
                 placed_checks="$(MAKE) --no-print-directory check-placed" \
                 floorplan="$(MAKE) --no-print-directory floorplan-check" \
                 equiv_placed="$(MAKE) --no-print-directory equiv-place" \
                 scan_flush="$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=build/pnr/6_place_detail.v" \
                 signoff_early="$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out build/signoff/early"

ci:
	scripts/run_checks.sh $(UNIT_CHECKS) $(FUNCTION_CHECKS) $(LAYOUT_CHECKS)

# ==========================================================================
# Sign-off: every stage to GDS, the whole run, and the project's own
# measures of the targets that the run does not judge
# ==========================================================================

OWN_MEASURES := clock_report="$(MAKE) --no-print-directory clock-report" \
                hold_buffers="$(MAKE) --no-print-directory hold-buffers" \
                idle_power="$(MAKE) --no-print-directory power-ratio" \
                floorplan="$(MAKE) --no-print-directory floorplan-check" \
                scan_flush="$(MAKE) --no-print-directory scan-flush" \
                reset_xcheck="$(MAKE) --no-print-directory xcheck" \
                gray_spread="$(MAKE) --no-print-directory gray-spread" \
                bench_meta="$(MAKE) --no-print-directory bench-meta"

# The skew-schedule trim, the last layout stage, writes the layout and its
# views before it fails on a missed window; the run then goes on, and the
# miss stays in the status and in the clock report.
signoff:
	status=0; \
	$(MAKE) --no-print-directory route || status=1; \
	[ -s build/pnr/final.def ] || { echo "SIGNOFF not run: no final layout"; exit 1; }; \
	$(SIGNOFF) run $(SIGNOFF_CFG) --record --out build/signoff/valerian_amc || status=1; \
	scripts/run_checks.sh $(OWN_MEASURES) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

power-ratio:
	$(PYTHON) scripts/power_ratio.py

# ==========================================================================
# Pictures
# ==========================================================================
# The README's layout picture: cells coloured by unit, the SRAMs named, the
# clock trunk's buffers and nets (scripts/layout_units.py, under the Python
# that has the klayout module). It fails when no cell matches a trunk
# pattern. The picture is generated: commit it with the layout it shows.
LAYOUT_DEF   ?= $(PNR_DIR)/final.def
LAYOUT_PNG   ?= doc/images/layout.png
LAYOUT_TRUNK ?= spare_*
LAYOUT_LABEL ?= spare cells and their tie nets

layout-picture:
	$(KLAYOUT_PY) scripts/layout_units.py $(LAYOUT_DEF) $(LAYOUT_PNG) \
	  $(foreach pattern,$(LAYOUT_TRUNK),--trunk '$(pattern)') --label '$(LAYOUT_LABEL)'

# ==========================================================================
# Reference model and protocol models
# ==========================================================================

model:
	$(MAKE) -C model all
