# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of every level
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include flow/vt_plan.mk
include flow/flow.mk
include flow/kit_update.mk
include flow/verify.mk
include flow/eco.mk
include flow/handoff.mk

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_DIR    = build/signoff

.PHONY: test test-rdoq test-s8 model-test vectors-check bench signoff-ci signoff-ci-s8 signoff signoff-s8

# ============================================================================
# Continuous integration
# ============================================================================

# The test command of the README and of CI: both levels side by side
test:
	@$(MAKE) --no-print-directory -j 2 test-rdoq test-s8

test-rdoq: model-test vectors-check signoff-ci bench ci-flow equivalence scan-sim xprop level-code level-code-cases early check-views-cases eco-check-cases

# rdoq_s8 in CI: its lock, design and bench checks, the project's own bench,
# the flow to the stitched first placement with the layout targets, and the
# early sign-off on it
test-s8:
	@$(MAKE) --no-print-directory LEVEL=rdoq_s8 signoff-ci-s8 bench ci-flow early

model-test:
	python3 -m pytest -q model/

vectors-check:
	python3 tests/cases/generate.py --check

# The project's own bench, with the design probes that the sign-off's bench
# leaves out (throughput of every block, the crossing monitor), at the level's
# survivor count
BENCH_SURVIVORS = $(patsubst RDOQ_SURVIVORS=%,%,$(filter RDOQ_SURVIVORS=%,$(LEVEL_DEFINES)))

bench:
	SURVIVORS=$(BENCH_SURVIVORS) bash tb/run_bench.sh $(BUILD_DIR)/bench_$(LEVEL)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_DIR)/ci

signoff-ci-s8:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_DIR)/ci_$(LEVEL)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: check-slvt-final picture-final own-checks

check-slvt-final: $(FINAL_DB)
	$(call run_check,slvt_share,LAYOUT=$(FINAL_DB),slvt_final)

picture-final: $(FINAL_DB)
	@$(call make_folder,$(PICTURE_DIR))
	@LAYOUT=$(BLOCK_DIR)/final/rdoq_final.def PICTURE=$(PICTURE_DIR)/final.png SUPPLIES=0 \
	    $(call view,scripts/picture.tcl,$(LOG_DIR)/picture_final.log)
	@echo "$(PICTURE_DIR)/final.png"

# The project's own checks on the final layout. Each one runs even when an
# earlier one fails, and the target fails if any did.
own-checks: $(FINAL_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BLOCK_DIR)/final/rdoq_final.v || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory bench                                             || failed="$$failed bench"; \
	$(MAKE) --no-print-directory xprop                                             || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory level-code                                        || failed="$$failed level-code"; \
	$(MAKE) --no-print-directory check-layout check-place                          || failed="$$failed layout"; \
	$(MAKE) --no-print-directory check-final-pins                                  || failed="$$failed final-pins"; \
	$(MAKE) --no-print-directory check-slvt-final                                  || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory clock-report                                      || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory port-hold                                         || failed="$$failed port-hold"; \
	if [ $(LEVEL_KIT) = installed ]; then \
	    $(MAKE) --no-print-directory whatif-route                                  || failed="$$failed whatif"; \
	fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The layouts of both levels side by side, each stage on the flow's threads,
# after the kit files that both read
.PHONY: layouts layout-rdoq layout-s8

layouts: layout-rdoq layout-s8

layout-rdoq layout-s8: $(BANNED_CELLS) $(SLVT_WIDE_CELLS)

layout-rdoq:
	@$(MAKE) --no-print-directory gds eco

layout-s8:
	@$(MAKE) --no-print-directory LEVEL=rdoq_s8 gds

# Hand-off views, their checks and the project's own checks of each level;
# every part runs even when an earlier one fails
.PHONY: checks-rdoq checks-s8

checks-rdoq:
	@failed=""; \
	$(MAKE) --no-print-directory handoff handoff-eco         || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory check-views check-views-eco || failed="$$failed views"; \
	$(MAKE) --no-print-directory own-checks                  || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco-check                   || failed="$$failed eco-check"; \
	if [ -n "$$failed" ]; then echo "rdoq checks failed:$$failed"; exit 1; fi

checks-s8:
	@failed=""; \
	$(MAKE) --no-print-directory LEVEL=rdoq_s8 handoff     || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory LEVEL=rdoq_s8 check-views || failed="$$failed views"; \
	$(MAKE) --no-print-directory LEVEL=rdoq_s8 own-checks  || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "rdoq_s8 checks failed:$$failed"; exit 1; fi

# Every level from the sources to GDS, the late kit update's ECO, the
# hand-off views of all three, the project's own checks, then the sign-off
# command: rdoq and rdoq_eco side by side on 4 jobs each, then rdoq_s8 on 8.
# A sign-off of rdoq_s8 holds up to 40 GB while its timing runs, and beside
# another sign-off it ran out of this machine's 47 GB; that of rdoq held
# 17.5 GB on 6 jobs. Every part runs even when an earlier one fails.
# The release is make signoff SIGNOFF_FLAGS=--release, with no LEVEL given.
SIGNOFF_FLAGS  ?=
SIGNOFF_FAILED  = $(BUILD_DIR)/signoff.failed

# Each part is a line of its own, with a marker file for the verdict: make -n
# runs every line that holds $(MAKE), and would otherwise start the sign-off
# command too
signoff:
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 layouts                 || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -k -j 2 checks-rdoq checks-s8 || touch $(SIGNOFF_FAILED)
	@$(call make_folder,$(SIGNOFF_DIR))
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-rdoq signoff-rdoq-eco \
	    || touch $(SIGNOFF_FAILED)
	signoff run signoff/rdoq_s8.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/rdoq_s8 $(SIGNOFF_FLAGS) -j 8 \
	    || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: a part failed, see above"; exit 1; fi

# The sign-off command on rdoq and on rdoq_eco, for make signoff
.PHONY: signoff-rdoq signoff-rdoq-eco

signoff-rdoq:
	signoff run signoff/rdoq.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/rdoq $(SIGNOFF_FLAGS) -j 4

signoff-rdoq-eco:
	signoff run signoff/rdoq_eco.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/rdoq_eco $(SIGNOFF_FLAGS) -j 4

# rdoq_s8 alone, from its sources to the sign-off command, for a release of
# that level whose rdoq and rdoq_eco stand as released
signoff-s8:
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory layout-s8 || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory checks-s8 || touch $(SIGNOFF_FAILED)
	@$(call make_folder,$(SIGNOFF_DIR))
	signoff run signoff/rdoq_s8.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/rdoq_s8 $(SIGNOFF_FLAGS) -j 8 \
	    || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff-s8: a part failed, see above"; exit 1; fi
