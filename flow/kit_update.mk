# ----------------------------------------------------------------------------
# kit_update.mk  Late kit update and what-if timing of each stage
# ----------------------------------------------------------------------------

WHATIF_DIR     = $(BLOCK_DIR)/whatif
WHATIF_THREADS = 4

# Trial repair of the what-if, off by default; its options come from the
# tool layer as ECO_REPAIR_OPTIONS
WHATIF_REPAIR ?= 0

# Wires of the what-if: extracted on a routed layout, else placement
# estimates; global_route estimates them layer by layer at any stage
WHATIF_PARASITICS ?=

.PHONY: kit-update whatif-place whatif-cts whatif-route

kit-update: $(BANNED_CELLS)

$(BANNED_CELLS): scripts/kit_update.py
	@$(call make_folder,$(KIT_UPDATE_DIR))
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

# ============================================================================
# What-if timing
# ============================================================================

# $(call run_whatif,stage): the stage's database is read and left unchanged
define run_whatif
	@$(call make_folder,$(WHATIF_DIR))
	@LAYOUT=$(BLOCK_DIR)/$(1)/rdoq_$(1).odb REPORT_DIR=$(WHATIF_DIR) THREADS=$(WHATIF_THREADS) \
	    PARASITICS=$(WHATIF_PARASITICS) TRIAL_REPAIR=$(WHATIF_REPAIR) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
	    $(call pnr,scripts/whatif_timing.tcl,$(WHATIF_DIR)/whatif_$(1).log) || { tail -5 $(WHATIF_DIR)/whatif_$(1).log; exit 1; }
	@cat $(WHATIF_DIR)/whatif_$(1).txt
endef

# The stages that a what-if builds keep the flow's own thread count
whatif-place whatif-cts whatif-route: private FLOW_THREADS = $(WHATIF_THREADS)

whatif-place: $(PLACE_DB) $(BANNED_CELLS)
	$(call run_whatif,place)

whatif-cts: $(CTS_DB) $(BANNED_CELLS)
	$(call run_whatif,cts)

whatif-route: $(ROUTE_DB) $(BANNED_CELLS)
	$(call run_whatif,route)
