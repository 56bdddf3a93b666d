# ----------------------------------------------------------------------------
# eco.mk  Late kit update ECO on the frozen routed layout
# ----------------------------------------------------------------------------

ECO_DIR       = $(BUILD_DIR)/rdoq_eco
ECO_DB        = $(ECO_DIR)/rdoq_eco.odb
ECO_DEF       = $(ECO_DIR)/rdoq_eco.def
ECO_GDS       = $(ECO_DIR)/rdoq_eco.gds
ECO_START_DEF = $(ECO_DIR)/start/rdoq_final.def
# Banned instances of the frozen start, which the sign-off goal
# cells_changed takes off cells_resized
ECO_SWAPS     = 2762

.PHONY: eco eco-check eco-check-cases cell-causes slvt-causes

# ============================================================================
# ECO
# ============================================================================

eco: $(ECO_GDS) $(ECO_START_DEF)

$(eval $(call stage_inputs,eco,$(FINAL_DB) $(BANNED_CELLS) flow/eco.tcl $(FLOW_LIBRARIES) $(FUNC_SDC)))

# The frozen database is only read; the ECO writes its own folder
$(ECO_DB): $(call stamp,eco)
	@$(call make_folder,$(ECO_DIR))
	@$(call make_folder,$(LOG_DIR))
	@echo "stage eco"
	@FROZEN_DB=$(FINAL_DB) ECO_DIR=$(ECO_DIR) \
	    $(call pnr,flow/eco.tcl,$(LOG_DIR)/eco.log) || { tail -30 $(LOG_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco_counts.txt

$(ECO_DEF): $(ECO_DB)

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	@echo "stage eco gds"
	@$(call stream,flow/gds.py,$(ECO_DEF),$@,$(LOG_DIR)/eco_gds.log) || { tail -5 $(LOG_DIR)/eco_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/eco_gds.log

# Start of the sign-off's frozen comparison
$(ECO_START_DEF): $(FINAL_DB)
	@$(call make_folder,$(dir $@))
	cp $(BLOCK_DIR)/final/rdoq_final.def $@

eco-check: $(ECO_DEF) $(ECO_START_DEF)
	python3 scripts/eco_check.py --start $(ECO_START_DEF) --eco $(ECO_DEF) \
	    --banned $(BANNED_CELLS) --swaps $(ECO_SWAPS)

# The check must fail on every bad case; start.def holds two banned cells
ECO_CASES      = tests/cases/eco_check
ECO_CASE_SWAPS = 2

eco-check-cases: $(BANNED_CELLS)
	@$(call make_folder,$(ECO_DIR))
	@for eco in $(ECO_CASES)/*_eco.def; do \
	    python3 scripts/eco_check.py --start $(ECO_CASES)/start.def --eco $$eco \
	        --banned $(BANNED_CELLS) --swaps $(ECO_CASE_SWAPS) > $(ECO_DIR)/eco_case.log 2>&1; \
	    status=$$?; \
	    echo "$$eco: exit $$status, $$(grep -m1 FAIL $(ECO_DIR)/eco_case.log)"; \
	    [ $$status -ne 0 ] || { echo "eco_check passed the bad case $$eco"; exit 1; }; \
	done

# ============================================================================
# Added cells by cause
# ============================================================================

# $(call cell_causes,stage): the stage's DEF against the synthesized netlist
define cell_causes
	@python3 scripts/cell_causes.py --layout $(BLOCK_DIR)/$(1)/rdoq_$(1).def --synthesis $(SYNTH_NETLIST) \
	    --platform $(PLATFORM_DIR) --report $(BLOCK_DIR)/$(1)/cell_causes.txt
endef

cell-causes: $(PLACE_DB) $(CTS_DB) $(ROUTE_DB) $(FINAL_DB)
	$(call cell_causes,place)
	$(call cell_causes,cts)
	$(call cell_causes,route)
	$(call cell_causes,final)

# ============================================================================
# SLVT instances by cause
# ============================================================================

slvt-causes: $(PLACE_DB) $(CTS_DB) $(ROUTE_DB) $(FINAL_DB)
	@python3 scripts/slvt_causes.py --synthesis $(SYNTH_NETLIST) \
	    --layouts $(foreach stage,place cts route final,$(BLOCK_DIR)/$(stage)/rdoq_$(stage).def) \
	    --platform $(PLATFORM_DIR) --report $(BLOCK_DIR)/final/slvt_causes.txt
