# ----------------------------------------------------------------------------
# vt_plan.mk  Cells that the threshold voltage plan keeps out
# ----------------------------------------------------------------------------

BUILD_DIR       ?= build
VT_PLAN_DIR      = $(BUILD_DIR)/vt_plan
SLVT_WIDE_CELLS  = $(VT_PLAN_DIR)/slvt_wide_cells.txt

# Synthesis and every layout stage read the list as dont_use
export SLVT_WIDE_CELLS

.PHONY: vt-plan

vt-plan: $(SLVT_WIDE_CELLS)

$(SLVT_WIDE_CELLS): scripts/vt_plan.py
	@$(call make_folder,$(VT_PLAN_DIR))
	python3 scripts/vt_plan.py --platform $(PLATFORM_DIR) --out $@
