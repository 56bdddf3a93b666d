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
CTS_DB        = $(BLOCK_DIR)/cts/rdoq_cts.odb
ROUTE_DB      = $(BLOCK_DIR)/route/rdoq_route.odb
FINAL_DB      = $(BLOCK_DIR)/final/rdoq_final.odb
FINAL_GDS     = $(BLOCK_DIR)/final/rdoq_final.gds
HANDOFF_DIR   = $(BLOCK_DIR)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,rdoq.gds rdoq.lef rdoq_slow.lib rdoq_fast.lib rdoq.v \
                  rdoq_slow.spef rdoq_fast.spef rdoq_func.sdc rdoq_shift.sdc)
FLOW_REPORTS  = flow/reports.tcl
FLOW_REGIONS  = flow/regions.tcl

export BLOCK_DIR FUNC_SDC

.PHONY: synth floorplan pdn scan place cts route final gds handoff clock-report ci-flow check-constraints check-layout check-place check-slvt pictures early flow-clean

# ============================================================================
# Stages
# ============================================================================

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
scan:      $(SCAN_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
route:     $(ROUTE_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)
handoff:   $(HANDOFF_VIEWS)

# build/ may be a link to a folder that does not exist yet
make_folder = mkdir -p "$$(readlink -m $(1))"

# A stage's log is kept, and its tail shown when it fails
define run_stage
	@$(call make_folder,$(LOG_DIR))
	@echo "stage $(1)"
	@$(call pnr,flow/$(1).tcl,$(LOG_DIR)/$(1).log) || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

# ============================================================================
# Input stamps
# ============================================================================

# A stage depends on one stamp that holds the hashes of all its inputs. The
# stamp is rewritten only when a hash differs, so a stage is redone when the
# content of an input changes and not when only its date does. Inputs built
# in this folder are made first.
STAMP_DIR = $(BLOCK_DIR)/stamps
stamp     = $(STAMP_DIR)/$(1).sha256

define stage_inputs
$(call stamp,$(1)): FORCE | $(filter $(BUILD_DIR)/%,$(2))
	@$$(call make_folder,$(STAMP_DIR))
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@
endef

$(eval $(call stage_inputs,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SLVT_WIDE_CELLS)))
$(eval $(call stage_inputs,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_LIBRARIES) $(FUNC_SDC)))
$(eval $(call stage_inputs,pdn,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_LIBRARIES)))
$(eval $(call stage_inputs,scan,$(PDN_DB) flow/scan.tcl $(FLOW_LIBRARIES)))
$(eval $(call stage_inputs,place,$(SCAN_DB) flow/place.tcl $(FLOW_LIBRARIES) $(FUNC_SDC)))
$(eval $(call stage_inputs,cts,$(PLACE_DB) flow/cts.tcl $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FLOW_REGIONS) $(FUNC_SDC)))
$(eval $(call stage_inputs,route,$(CTS_DB) flow/route.tcl $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FLOW_REGIONS) $(FUNC_SDC)))
$(eval $(call stage_inputs,final,$(ROUTE_DB) flow/final.tcl $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FUNC_SDC)))
$(eval $(call stage_inputs,gds,$(FINAL_DB) flow/gds.py))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stage rules
# ============================================================================

$(SYNTH_NETLIST): $(call stamp,synth)
	@$(call make_folder,$(LOG_DIR))
	@$(call make_folder,$(BLOCK_DIR)/synth)
	@echo "stage synthesis"
	@$(call synthesize,$(RTL_DIR),$(FUNC_SDC),$@,$(BLOCK_DIR)/synth,$(LOG_DIR)/synth.log) || { tail -30 $(LOG_DIR)/synth.log; exit 1; }
	@$(call synthesis_summary,$(BLOCK_DIR)/synth)

$(FLOORPLAN_DB): $(call stamp,floorplan)
	$(call run_stage,floorplan)
	@grep -E "^Floorplan:" $(LOG_DIR)/floorplan.log

$(PDN_DB): $(call stamp,pdn)
	$(call run_stage,pdn)

$(SCAN_DB): $(call stamp,scan)
	$(call run_stage,scan)
	@grep -E "^Scan:" $(LOG_DIR)/scan.log

$(PLACE_DB): $(call stamp,place)
	$(call run_stage,place)
	@cat $(BLOCK_DIR)/place/place_slack.txt

$(CTS_DB): $(call stamp,cts)
	$(call run_stage,cts)
	@grep -E "^Clock" $(LOG_DIR)/cts.log | grep -v " on " || true
	@cat $(BLOCK_DIR)/cts/cts_slack.txt

$(ROUTE_DB): $(call stamp,route)
	$(call run_stage,route)
	@cat $(BLOCK_DIR)/route/repaired_slack.txt
	@grep -E "^\[INFO DRT-9[0-9]*\].*violation|Total number of violations" $(LOG_DIR)/route.log | tail -1 || true

$(FINAL_DB): $(call stamp,final)
	$(call run_stage,final)
	@cat $(BLOCK_DIR)/final/final_slack.txt
	@echo "electrical violations: $$(grep -c VIOLATED $(BLOCK_DIR)/final/final_electrical.txt)"

$(FINAL_GDS): $(call stamp,gds)
	@echo "stage gds"
	@$(call stream,flow/gds.py,$(BLOCK_DIR)/final/rdoq_final.def,$@,$(LOG_DIR)/gds.log) || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

# Liberty of each corner from its own session, with constraints that have
# no driving cell on the ports
$(HANDOFF_DIR)/rdoq_views.sdc: $(FUNC_SDC)
	@$(call make_folder,$(HANDOFF_DIR))
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/rdoq_slow.lib $(HANDOFF_DIR)/rdoq.lef: $(FINAL_DB) $(HANDOFF_DIR)/rdoq_views.sdc flow/views.tcl $(FLOW_LIBRARIES)
	@echo "views slow"
	@VIEW_CORNER=slow VIEW_SDC=$(HANDOFF_DIR)/rdoq_views.sdc $(call pnr,flow/views.tcl,$(LOG_DIR)/views_slow.log) || { tail -20 $(LOG_DIR)/views_slow.log; exit 1; }

$(HANDOFF_DIR)/rdoq_fast.lib: $(FINAL_DB) $(HANDOFF_DIR)/rdoq_views.sdc flow/views.tcl $(FLOW_LIBRARIES)
	@echo "views fast"
	@VIEW_CORNER=fast VIEW_SDC=$(HANDOFF_DIR)/rdoq_views.sdc $(call pnr,flow/views.tcl,$(LOG_DIR)/views_fast.log) || { tail -20 $(LOG_DIR)/views_fast.log; exit 1; }

# The kit has one set of extraction rules, so both corners carry one SPEF
$(HANDOFF_DIR)/rdoq_slow.spef $(HANDOFF_DIR)/rdoq_fast.spef: $(FINAL_DB)
	@$(call make_folder,$(HANDOFF_DIR))
	cp $(BLOCK_DIR)/final/rdoq_final.spef $@

$(HANDOFF_DIR)/rdoq.gds: $(FINAL_GDS)
	@$(call make_folder,$(HANDOFF_DIR))
	cp $< $@

$(HANDOFF_DIR)/rdoq.v: $(FINAL_DB)
	@$(call make_folder,$(HANDOFF_DIR))
	cp $(BLOCK_DIR)/final/rdoq_final.v $@

$(HANDOFF_DIR)/rdoq_func.sdc: $(FINAL_DB)
	@$(call make_folder,$(HANDOFF_DIR))
	cp $(BLOCK_DIR)/final/rdoq_final.sdc $@

$(HANDOFF_DIR)/rdoq_shift.sdc: $(SHIFT_SDC)
	@$(call make_folder,$(HANDOFF_DIR))
	cp $< $@

# ============================================================================
# Clock report
# ============================================================================

# Insertion delay and skew per clock and region, and the SRAM clock offsets,
# on the extracted final layout at each corner
clock-report: $(FINAL_DB) scripts/clock_report.tcl $(FLOW_REGIONS)
	@for corner in slow fast; do \
	    LAYOUT=$(FINAL_DB) CORNER=$$corner SDC=$(FUNC_SDC) SPEF=$(BLOCK_DIR)/final/rdoq_final.spef \
	        REPORT=$(BLOCK_DIR)/final/clock_$$corner.txt $(call pnr,scripts/clock_report.tcl,$(LOG_DIR)/clock_$$corner.log) \
	        || { tail -5 $(LOG_DIR)/clock_$$corner.log; exit 1; }; \
	    cat $(BLOCK_DIR)/final/clock_$$corner.txt; \
	done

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
