# ==========================================================================
# Makefile : build, test and sign-off of valerian_amc
# ==========================================================================
# make test      checks that CI runs on every landing (README)
# make ci        test, then synthesis, placement and the placed checks
# make place     layout stages to detailed placement
# make route     clock trees, repair, routing and the final views
# make model     reference-model tests and protocol models (outside CI)
# make signoff   every level from a clean checkout, then the sign-off run

PYTHON      ?= python3
SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/valerian_amc.toml

include tools/tools.mk
include tools/sim.mk
-include tools/flow.mk

.PHONY: test ci model signoff unit

# ==========================================================================
# Checks on every landing
# ==========================================================================

UNIT_CHECKS := unit_sched=tests/unit/run_sched.sh \
               unit_datapath=tests/unit/run_dp.sh \
               unit_record=tests/unit/run_rec.sh \
               unit_readback=tests/unit/run_rb.sh

FUNCTION_CHECKS := model_tests="$(PYTHON) -m pytest -q -p no:cacheprovider model" \
                   model_cases="$(PYTHON) model/gen_cases.py --check" \
                   reset_xcheck="$(MAKE) --no-print-directory xcheck" \
                   signoff_function="$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/function"

test:
	scripts/run_checks.sh $(UNIT_CHECKS) $(FUNCTION_CHECKS)

unit:
	scripts/run_checks.sh $(UNIT_CHECKS)

# ==========================================================================
# Reference model and protocol models
# ==========================================================================

model:
	$(MAKE) -C model all
