# ----------------------------------------------------------------------------
# verify.mk  Scan shift, unknown-value and equivalence checks
# ----------------------------------------------------------------------------

ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

VERIFY_DIR    = $(BLOCK_DIR)/verify
STAGE_NETLIST = $(BLOCK_DIR)/scan/rdoq_scan.v
CHAIN_REPORT  = $(BLOCK_DIR)/scan/scan_chains.txt
SYNTH_STAGES  = $(BLOCK_DIR)/synth/stages
XPROP_BENCH   = tests/xprop/rdoq_xprop_tb.sv

# Netlists under test: the scan stage's by default, or a later one
SCAN_NETLIST        ?= $(STAGE_NETLIST)
EQUIVALENCE_NETLIST ?= $(STAGE_NETLIST)

# Kit cells that the RTL places by name, and the Liberty of their models
RTL_KIT_CELLS = $(sort $(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(RTL_FILES)))
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
CELL_LIBERTY  = $(foreach family,$(CELL_FAMILIES),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib*))

.PHONY: scan-sim xprop equivalence level-code level-code-cases mutant-hold-fall mutant-hold-fall-cases

# The scan stage writes its netlist and chain report with its database
$(STAGE_NETLIST) $(CHAIN_REPORT): $(SCAN_DB) ;

# ============================================================================
# Scan shift simulation
# ============================================================================

# A later netlist is also held to the chain order of the scan stage's
scan-sim: $(SCAN_NETLIST) $(CHAIN_REPORT)
	@$(call make_folder,$(VERIFY_DIR)/scan_sim)
	@tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(CHAIN_REPORT) $$(readlink -m $(VERIFY_DIR)/scan_sim) \
	    $(filter-out $(SCAN_NETLIST),$(STAGE_NETLIST))

# ============================================================================
# Unknown control outputs after reset
# ============================================================================

xprop: $(RTL_FILES) $(XPROP_BENCH)
	@$(call make_folder,$(VERIFY_DIR)/xprop)
	@tclsh scripts/cell_models.tcl $(VERIFY_DIR)/xprop/cell_models.v "$(RTL_KIT_CELLS)" $(CELL_LIBERTY)
	@printf '%s\n' "-y $(RTL_DIR)" "-y tb/models" "+libext+.v" \
	    $(VERIFY_DIR)/xprop/cell_models.v $(XPROP_BENCH) > $(VERIFY_DIR)/xprop/files.f
	@$(call simulate,rdoq_xprop_tb,$(VERIFY_DIR)/xprop/files.f,$(VERIFY_DIR)/xprop/xprop.log); \
	    status=$$?; \
	    grep -E "^(FIGURE|ERROR|XPROP)|Error|error" $(VERIFY_DIR)/xprop/xprop.log | head -20; \
	    if [ $$status -ne 0 ] || ! grep -q "^XPROP PASS" $(VERIFY_DIR)/xprop/xprop.log; then \
	        echo "xprop failed (exit $$status), see $(VERIFY_DIR)/xprop/xprop.log"; \
	        exit 1; \
	    fi

# ============================================================================
# Range of the level code
# ============================================================================

# Every level through rdoq_level_code: no quotient above 4, and none with
# bits 2 and 1 set, on which a slot's rate adder relies (see the bench)
LEVEL_CODE_RTL   = $(RTL_DIR)/rdoq_level_code.v
LEVEL_CODE_BENCH = tests/level_code/rdoq_level_code_tb.sv
LEVEL_CODE_DIR   = $(VERIFY_DIR)/level_code

# $(call level_code_sim,RTL file,run name) succeeds only on the bench's PASS line
level_code_sim = printf '%s\n' $(1) $(LEVEL_CODE_BENCH) > $(LEVEL_CODE_DIR)/$(2).f; \
    $(call simulate,rdoq_level_code_tb,$(LEVEL_CODE_DIR)/$(2).f,$(LEVEL_CODE_DIR)/$(2).log); \
    status=$$?; grep -E "^(FIGURE|ERROR|LEVEL_CODE)" $(LEVEL_CODE_DIR)/$(2).log | sed "s/^/  $(2): /"; \
    [ $$status -eq 0 ] && grep -q "^LEVEL_CODE PASS" $(LEVEL_CODE_DIR)/$(2).log

level-code: $(LEVEL_CODE_RTL) $(LEVEL_CODE_BENCH)
	@$(call make_folder,$(LEVEL_CODE_DIR))
	@if $(call level_code_sim,$(LEVEL_CODE_RTL),rtl); then \
	    echo "level-code: PASS"; \
	else \
	    echo "level-code failed, see $(LEVEL_CODE_DIR)/rtl.log"; exit 1; \
	fi

# A bad input: the RTL with a quotient of 6 for eleven range steps must fail
level-code-cases: $(LEVEL_CODE_RTL) $(LEVEL_CODE_BENCH)
	@$(call make_folder,$(LEVEL_CODE_DIR))
	@sed "s/{3'd3, 2'd2}/{3'd6, 2'd2}/" $(LEVEL_CODE_RTL) > $(LEVEL_CODE_DIR)/bad_quotient.v
	@if cmp -s $(LEVEL_CODE_RTL) $(LEVEL_CODE_DIR)/bad_quotient.v; then \
	    echo "level-code-cases: FAIL, the bad copy equals the RTL"; exit 1; \
	fi
	@if $(call level_code_sim,$(LEVEL_CODE_DIR)/bad_quotient.v,bad_quotient); then \
	    echo "level-code-cases: FAIL, the bad quotient passed"; exit 1; \
	elif grep -q "^LEVEL_CODE FAIL" $(LEVEL_CODE_DIR)/bad_quotient.log; then \
	    echo "level-code-cases: PASS, the bad quotient is refused"; \
	else \
	    echo "level-code-cases: FAIL, the bad run gave no verdict"; exit 1; \
	fi

# ============================================================================
# Equivalence of the last CI netlist and the RTL
# ============================================================================

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES)
	@$(call make_folder,$(VERIFY_DIR)/equivalence)
	@tclsh scripts/remove_output_port.tcl $(EQUIVALENCE_NETLIST) scan_out $(VERIFY_DIR)/equivalence_netlist.v
	@$(call equivalence,$$(readlink -m $(VERIFY_DIR)/equivalence),$(VERIFY_DIR)/equivalence_netlist.v,$(SYNTH_STAGES),$(RTL_FILES)) \
	    || { echo "equivalence check failed, see $(VERIFY_DIR)/equivalence/run.log"; exit 1; }

# ============================================================================
# Equivalence of the control mutant hold_fall and the RTL
# ============================================================================

# The mutant copies the configuration on every held idle cycle instead of at
# the HOLD fall. The target passes only on a proof, of the block by default
# or of one module with MUTANT_TOP=rdoq_core_access.
MUTANT_DIR   = $(VERIFY_DIR)/mutants
MUTANT_CASES = tests/cases/mutants
MUTANT_PATCH ?= $(MUTANT_CASES)/hold_fall.patch
MUTANT_TOP   ?= rdoq

# $(call mutant_run,patch,top,run name) gives the checker's exit status
mutant_run = mkdir -p $(MUTANT_DIR)/$(3); \
    $(call mutant_equivalence,$$(readlink -m $(MUTANT_DIR)/$(3)),$$(readlink -m $(1)),$(2)) \
        > $(MUTANT_DIR)/$(3).log 2>&1; \
    status=$$?; sed "s/^/  $(3): /" $(MUTANT_DIR)/$(3).log | cut -c1-240

mutant-hold-fall: $(RTL_FILES) $(MUTANT_PATCH)
	@$(call make_folder,$(MUTANT_DIR))
	@$(call mutant_run,$(MUTANT_PATCH),$(MUTANT_TOP),$(notdir $(basename $(MUTANT_PATCH)))_$(MUTANT_TOP)); \
	if [ $$status -eq 0 ]; then \
	    echo "mutant-hold-fall: PASS, $(MUTANT_PATCH) proved equal at $(MUTANT_TOP)"; \
	else \
	    echo "mutant-hold-fall: FAIL, no proof (exit $$status), see $(MUTANT_DIR)"; exit 1; \
	fi

# A bad input, a mutant that copies in every cycle, must end with a
# difference, and an equal rewrite of the HOLD fall must be proved
mutant-hold-fall-cases: $(RTL_FILES)
	@$(call make_folder,$(MUTANT_DIR))
	@$(call mutant_run,$(MUTANT_CASES)/copy_always.patch,rdoq_core_access,copy_always); \
	if [ $$status -ne 1 ]; then \
	    echo "mutant-hold-fall-cases: FAIL, copy_always gave exit $$status, not a difference"; exit 1; \
	fi
	@$(call mutant_run,$(MUTANT_CASES)/hold_fall_rewritten.patch,rdoq,hold_fall_rewritten); \
	if [ $$status -ne 0 ]; then \
	    echo "mutant-hold-fall-cases: FAIL, the equal rewrite was not proved (exit $$status)"; exit 1; \
	fi
	@echo "mutant-hold-fall-cases: PASS, the bad mutant differs and the equal rewrite is proved"
