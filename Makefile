# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of rdoq
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include flow/vt_plan.mk
include flow/flow.mk
include flow/kit_update.mk
include flow/verify.mk

SIGNOFF_CONFIG = signoff/rdoq.toml
SIGNOFF_DIR    = build/signoff

.PHONY: test model-test vectors-check bench signoff-ci signoff

# ============================================================================
# Continuous integration
# ============================================================================

# The test command of the README and of CI
test: model-test vectors-check signoff-ci ci-flow eqcheck scan-sim xprop early

model-test:
	python3 -m pytest -q model/

vectors-check:
	python3 tests/cases/generate.py --check

bench:
	bash tb/run_bench.sh build/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_DIR)/ci

# ============================================================================
# Sign-off
# ============================================================================

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/rdoq
