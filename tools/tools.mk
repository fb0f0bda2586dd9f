# ==========================================================================
# tools.mk : synthesis and equivalence commands for the Makefile
# ==========================================================================
# Included by the Makefile at the project's root; paths count from there.
# Targets: kit-views, synth, equiv.

GATESYN     ?= gatesyn
EQCHECK     ?= eqcheck
PYTHON      ?= python3

# Layout of the build folder
TOP         := valerian_amc
BUILD_DIR   := build
SYN_DIR     := $(BUILD_DIR)/syn
KIT_DIR     := $(BUILD_DIR)/kit
EQ_DIR      := $(SYN_DIR)/eq

# Sources and constraints
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYN_SDC     := constraints/valerian_amc_func.sdc
SDC_FILES   := $(wildcard constraints/*.sdc)

# Libraries: slow corner cells, then the SRAMs' run-time copies
CELL_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_LIBS    := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
KIT_LEFS    := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)

SYN_NETLIST := $(SYN_DIR)/$(TOP).v

# Stamps change only with their inputs' content (scripts/content_stamp.py),
# so a fresh checkout redoes no step whose inputs are unchanged.
STAMP_DIR   := $(BUILD_DIR)/stamps

.PHONY: kit-views synth equiv FORCE

$(STAMP_DIR)/kit.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ scripts/kit_views.py

$(STAMP_DIR)/synth.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

# ==========================================================================
# SRAM views
# ==========================================================================

kit-views: $(KIT_LIBS) $(KIT_LEFS)

$(KIT_LIBS) $(KIT_LEFS) &: $(STAMP_DIR)/kit.stamp
	$(PYTHON) scripts/kit_views.py --out $(KIT_DIR)

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(SYN_NETLIST) $(SYN_DIR)/cells_by_unit.txt

$(SYN_NETLIST): $(STAMP_DIR)/synth.stamp $(KIT_LIBS)
	mkdir -p $(SYN_DIR)
	SYN_TOP=$(TOP) SYN_RTL="$(RTL_FILES)" SYN_SDC=$(SYN_SDC) SYN_KIT=$(KIT_DIR) SYN_DIR=$(SYN_DIR) \
	  $(GATESYN) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(SYN_DIR)/synth.log

$(SYN_DIR)/cells_by_unit.txt: $(SYN_NETLIST) scripts/cells_by_unit.py
	$(PYTHON) scripts/cells_by_unit.py $(SYN_NETLIST) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) \
	  --out $@
	cat $@

# ==========================================================================
# Equivalence of the netlist with the RTL
# ==========================================================================

# eqcheck refuses links and inputs in its working folder, so the job runs
# in the real build folder with the inputs one level below.
equiv: $(SYN_NETLIST)
	mkdir -p $(EQ_DIR)
	sed 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(realpath $(BUILD_DIR)) && $(EQCHECK) --config syn/eq/job.yaml > syn/eq/eqcheck.out 2>&1; \
	  status=$$?; tail -3 syn/eq/eqcheck.out; exit $$status

# ==========================================================================
# Equivalence of the placed netlist (with scan) with the RTL
# ==========================================================================

EQP_DIR     := $(BUILD_DIR)/eqplace
PLACED_NETLIST ?= $(BUILD_DIR)/pnr/6_place_detail.v

.PHONY: equiv-place

equiv-place: $(PLACED_NETLIST) $(KIT_LIBS)
	mkdir -p $(EQP_DIR)/in
	$(PYTHON) scripts/strip_scan_outputs.py $(PLACED_NETLIST) $(EQP_DIR)/in/placed.v
	$(GATESYN) ref --top $(TOP) --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) \
	  --remove-port scan_out -o $(EQP_DIR)/in/ref.v --findings $(EQP_DIR)/in/ref.found \
	  $(RTL_FILES) > $(EQP_DIR)/ref.log 2>&1
	sed 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck_place.yaml > $(EQP_DIR)/job.yaml
	cd $(realpath $(BUILD_DIR)) && $(EQCHECK) --config eqplace/job.yaml > eqplace/eqcheck.out 2>&1; \
	  status=$$?; tail -2 eqplace/eqcheck.out; exit $$status
