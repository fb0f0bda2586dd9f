# ==========================================================================
# sim.mk : four-state reset check in the simulator
# ==========================================================================
# Included by the Makefile at the project's root. Target: xcheck.
# The check passes only on the bench's BENCH PASS line and exit status 0.

POPPY       ?= poppy
XCHECK_DIR  := $(BUILD_DIR)/xcheck
XCHECK_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
                 tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
                 tb/models/sky130_fd_sc_hd__sdlclkp_4.sv

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_MODELS) $(RTL_FILES) tests/xcheck/amc_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top amc_xcheck_tb --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -v 'has no time unit' $(XCHECK_DIR)/xcheck.log | tail -4; \
	  [ $$status -eq 0 ] && tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx 'BENCH PASS'
