# ==========================================================================
# scan.mk : chain-flush test of the layout netlist
# ==========================================================================
# Included by the Makefile at the project's root; paths count from there.
# Target: scan-flush. tests/scan/run_scan_flush.sh checks the chain list
# against the netlist, runs the command below and judges the log; the
# target passes only on its exit status 0 (BENCH PASS).

POPPY         ?= poppy
SCAN_NETLIST  ?= build/pnr/final.v
SCAN_CHAINS   ?= build/pnr/scan_chains.txt
SCAN_DIR      ?= build/scan
SCAN_PLUSARGS ?=

# Four states from X, the kit's functional cell models without timing,
# at most 4 threads for the build and the run
SCAN_SIM := $(POPPY) sim --top amc_scan_flush_tb --seed 1 \
            --threads 4 --build-threads 4 \
            -nospecify --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: scan-flush

scan-flush:
	SCAN_SIM="$(SCAN_SIM)" SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_DIR=$(SCAN_DIR) SCAN_PLUSARGS="$(SCAN_PLUSARGS)" tests/scan/run_scan_flush.sh
