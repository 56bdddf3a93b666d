# ----------------------------------------------------------------------------
# flow.mk  Implementation flow of rdoq, synthesis to placement
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD_DIR  ?= build
BLOCK_DIR   = $(BUILD_DIR)/rdoq
LOG_DIR     = $(BLOCK_DIR)/logs
CHECK_DIR   = $(BLOCK_DIR)/checks
PICTURE_DIR = $(BLOCK_DIR)/pictures

RTL_DIR       ?= rtl
RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))
FUNC_SDC       = constraints/rdoq_func.sdc
SHIFT_SDC      = constraints/rdoq_shift.sdc
FLOW_LIBRARIES = flow/libraries.tcl

SYNTH_NETLIST = $(BLOCK_DIR)/synth/rdoq_synth.v
FLOORPLAN_DB  = $(BLOCK_DIR)/floorplan/rdoq_floorplan.odb
PDN_DB        = $(BLOCK_DIR)/pdn/rdoq_pdn.odb
SCAN_DB       = $(BLOCK_DIR)/scan/rdoq_scan.odb
PLACE_DB      = $(BLOCK_DIR)/place/rdoq_place.odb

export BLOCK_DIR FUNC_SDC

.PHONY: synth floorplan pdn scan place ci-flow check-constraints check-layout check-place check-slvt pictures early flow-clean

# ============================================================================
# Stages
# ============================================================================

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
scan:      $(SCAN_DB)
place:     $(PLACE_DB)

# build/ may be a link to a folder that does not exist yet
make_folder = mkdir -p "$$(readlink -m $(1))"

# A stage's log is kept, and its tail shown when it fails
define run_stage
	@$(call make_folder,$(LOG_DIR))
	@echo "stage $(1)"
	@$(call pnr,flow/$(1).tcl,$(LOG_DIR)/$(1).log) || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@$(call make_folder,$(LOG_DIR))
	@$(call make_folder,$(BLOCK_DIR)/synth)
	@echo "stage synthesis"
	@$(call synthesize,$(RTL_DIR),$(FUNC_SDC),$@,$(BLOCK_DIR)/synth,$(LOG_DIR)/synth.log) || { tail -30 $(LOG_DIR)/synth.log; exit 1; }
	@$(call synthesis_summary,$(BLOCK_DIR)/synth)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_LIBRARIES) $(FUNC_SDC)
	$(call run_stage,floorplan)
	@grep -E "^Floorplan:" $(LOG_DIR)/floorplan.log

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_LIBRARIES)
	$(call run_stage,pdn)

$(SCAN_DB): $(PDN_DB) flow/scan.tcl $(FLOW_LIBRARIES)
	$(call run_stage,scan)
	@grep -E "^Scan:" $(LOG_DIR)/scan.log

$(PLACE_DB): $(SCAN_DB) flow/place.tcl $(FLOW_LIBRARIES) $(FUNC_SDC)
	$(call run_stage,place)
	@cat $(BLOCK_DIR)/place/place_slack.txt

# ============================================================================
# Checks
# ============================================================================

# A check's own lines are shown, and its tail when it fails
define run_check
	@$(call make_folder,$(CHECK_DIR))
	@$(2) $(call pnr,scripts/$(1).tcl,$(CHECK_DIR)/$(3).log) || { grep -E " (PASS|FAIL) " $(CHECK_DIR)/$(3).log; tail -5 $(CHECK_DIR)/$(3).log; exit 1; }
	@grep -E " (PASS|FAIL) |^CHECK |^(vt|L|R|SL|total|SLVT) " $(CHECK_DIR)/$(3).log
endef

# CI: synthesis, floorplan, grid, scan swap, first placement and stitching,
# held to the constraints, the supplies and the floorplan and scan targets
ci-flow: check-constraints check-layout

check-constraints: $(SCAN_DB)
	$(call run_check,check_constraints,LAYOUT=$(SCAN_DB) SDC=$(FUNC_SDC) REPORT_DIR=$(CHECK_DIR) ENDPOINTS=1,constraints_func)
	$(call run_check,check_constraints,LAYOUT=$(SCAN_DB) SDC=$(SHIFT_SDC) REPORT_DIR=$(CHECK_DIR) ENDPOINTS=0,constraints_shift)

check-layout: $(SCAN_DB)
	$(call run_check,check_layout,LAYOUT=$(FLOORPLAN_DB) CHECKS="floorplan macros pins layers",layout_floorplan)
	$(call run_check,check_layout,LAYOUT=$(SCAN_DB) CHECKS="macros pins layers scan",layout_scan)

# The placed layout: legal cells on the grid, and the same targets
check-place: $(PLACE_DB)
	$(call run_check,check_constraints,LAYOUT=$(PLACE_DB) SDC=$(FUNC_SDC) REPORT_DIR=$(CHECK_DIR) ENDPOINTS=1 LEGAL=1,place_constraints)
	$(call run_check,check_layout,LAYOUT=$(PLACE_DB) CHECKS="macros pins layers scan",place_layout)

check-slvt: $(PLACE_DB)
	$(call run_check,slvt_share,LAYOUT=$(PLACE_DB),slvt_place)

# Constraints and taps of the stitched layout, by the sign-off command
early: $(SCAN_DB)
	signoff run signoff/rdoq.toml --early $(BLOCK_DIR)/scan/rdoq_scan.def

# ============================================================================
# Pictures
# ============================================================================

pictures: $(PLACE_DB)
	@$(call make_folder,$(PICTURE_DIR))
	@for stage in floorplan pdn place; do \
	    LAYOUT=$(BLOCK_DIR)/$$stage/rdoq_$$stage.def PICTURE=$(PICTURE_DIR)/$$stage.png SUPPLIES=$$([ $$stage = pdn ] && echo 1 || echo 0) \
	        $(call view,scripts/picture.tcl,$(LOG_DIR)/picture_$$stage.log) || exit 1; \
	    echo "$(PICTURE_DIR)/$$stage.png"; \
	done

flow-clean:
	rm -rf "$$(readlink -m $(BLOCK_DIR))"
