# ==========================================================================
# Makefile : reference model tests, case files and protocol models
# ==========================================================================
#
# make all             unit tests, case check, both protocol models
# make cases           rewrite tests/cases/*.hex from the model
# make counterexamples each protocol model without its rule must fail
#
# Needs python3 with pytest, rumur (Debian package) and a C compiler.

PYTHON   ?= python3
CC       ?= cc
THREADS  ?= 4
TIMEOUT  ?= 300
BUILD    ?= $(CURDIR)/../build/model
MURPHI   := $(CURDIR)/murphi

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS_MODEL := -O2 -mcx16

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all test cases cases-check murphi counterexamples clean

all: test cases-check murphi counterexamples

# Reference model

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(CURDIR)

cases:
	$(PYTHON) $(CURDIR)/gen_cases.py

cases-check:
	$(PYTHON) $(CURDIR)/gen_cases.py --check

# Protocol models
#
# A verifier passes only when it exits 0 and prints "No error found".

$(BUILD):
	mkdir -p $@

$(BUILD)/%: $(BUILD)/%.m | $(BUILD)
	rumur $(RUMUR_FLAGS) $< --output $@.c
	$(CC) $(CFLAGS_MODEL) -o $@ $@.c -lpthread

$(BUILD)/amc_events.m: $(MURPHI)/amc_events.m | $(BUILD)
	cp $< $@

$(BUILD)/amc_hold.m: $(MURPHI)/amc_hold.m | $(BUILD)
	cp $< $@

murphi: $(BUILD)/amc_events $(BUILD)/amc_hold
	@for model in amc_events amc_hold; do \
	  timeout $(TIMEOUT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  grep -q "No error found" $(BUILD)/$$model.log || status=1; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$model"; exit 1; fi; \
	  echo "PASS $$model: $$(grep -E '^\s+[0-9]+ states' $(BUILD)/$$model.log)"; \
	done

# Counterexamples
#
# With the start handshake and the same-edge hold rule switched off, each
# model must find its counterexample.

$(BUILD)/literal_events.m: $(MURPHI)/amc_events.m | $(BUILD)
	sed 's/^  START_HANDSHAKE: 1;/  START_HANDSHAKE: 0;/' $< > $@

$(BUILD)/literal_hold.m: $(MURPHI)/amc_hold.m | $(BUILD)
	sed 's/^  SAME_EDGE_RULE: 1;/  SAME_EDGE_RULE: 0;/' $< > $@

counterexamples: $(BUILD)/literal_events $(BUILD)/literal_hold
	@for model in literal_events literal_hold; do \
	  timeout $(TIMEOUT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  if ! grep -q "1 error(s) found" $(BUILD)/$$model.log; then \
	    echo "FAIL $$model: no counterexample"; exit 1; \
	  fi; \
	  echo "PASS $$model: $$(grep -E 'failed' $(BUILD)/$$model.log | head -1)"; \
	done

clean:
	rm -rf $(BUILD)/amc_events* $(BUILD)/amc_hold* $(BUILD)/literal_*
