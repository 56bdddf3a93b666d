# ----------------------------------------------------------------------------
# flow.mk  Implementation flow of one level, synthesis to GDS
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD_DIR  ?= build

# Level: rdoq, or rdoq_s8 with make LEVEL=rdoq_s8
LEVEL      ?= rdoq
LEVEL_FILE  = flow/level_$(LEVEL).mk
include $(LEVEL_FILE)

BLOCK_DIR   = $(BUILD_DIR)/$(LEVEL)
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
RECOVER_DB    = $(BLOCK_DIR)/recover/rdoq_recover.odb
FINAL_DB      = $(BLOCK_DIR)/final/rdoq_final.odb
FINAL_GDS     = $(BLOCK_DIR)/final/rdoq_final.gds
FLOW_REPORTS  = flow/reports.tcl
FLOW_PADDING  = flow/padding.tcl
FLOW_REGIONS  = flow/regions.tcl

# Cells that the late kit update bans, which placement pads for the ECO
KIT_UPDATE_DIR = $(BUILD_DIR)/kit_update
BANNED_CELLS   = $(KIT_UPDATE_DIR)/banned_cells.txt

export BLOCK_DIR FUNC_SDC KIT_UPDATE_DIR BANNED_CELLS
# A level with RECOVER_SETUP_MARGIN set gives routed slack back for leakage
# in a stage of its own, and its final stage times the sign-off extraction
# that the recovery read
FINAL_SOURCE = $(if $(RECOVER_SETUP_MARGIN),recover,route)
FINAL_SPEF   = $(if $(RECOVER_SETUP_MARGIN),$(BLOCK_DIR)/recover/rdoq_SS.spef)
FINAL_INPUT  = $(BLOCK_DIR)/$(FINAL_SOURCE)/rdoq_$(FINAL_SOURCE).odb

export LEVEL LEVEL_DEFINES LEVEL_KIT DIE_SIZE PIN_TABLE LEVEL_SYNTH_DERATE LEVEL_SYNTH_MARGIN PLACE_DENSITY RECOVER_POWER SOUTH_KEEPOUT_ROWS
export WIRE_CAP_SCALE ROUTE_SETUP_MARGIN ROUTE_OUTPUT_HOLD_MARGIN ROUTE_SCAN_IN_HOLD_MARGIN RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN FINAL_SOURCE FINAL_SPEF

.PHONY: synth floorplan pdn scan place cts route recover final gds clock-report ci-flow check-constraints check-layout check-place check-slvt gate correlation pictures early flow-clean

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
recover:   $(RECOVER_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)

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

# Every stage reads the level's settings and the kit update's files, which
# an updated-kit level takes as its own
LEVEL_INPUTS = $(LEVEL_FILE) $(BANNED_CELLS) $(REPAIR_SETTINGS)

$(eval $(call stage_inputs,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SLVT_WIDE_CELLS) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(PIN_TABLE) $(FLOW_LIBRARIES) $(FUNC_SDC) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,pdn,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_LIBRARIES) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,scan,$(PDN_DB) flow/scan.tcl $(FLOW_LIBRARIES) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,place,$(SCAN_DB) flow/place.tcl $(FLOW_PADDING) $(FLOW_LIBRARIES) $(FUNC_SDC) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,cts,$(PLACE_DB) flow/cts.tcl $(FLOW_PADDING) $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FLOW_REGIONS) $(FUNC_SDC) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,route,$(CTS_DB) flow/route.tcl $(FLOW_PADDING) $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FLOW_REGIONS) $(FUNC_SDC) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,recover,$(ROUTE_DB) flow/recover.tcl flow/views.tcl $(FLOW_LIBRARIES) $(FUNC_SDC) $(LEVEL_INPUTS)))
$(eval $(call stage_inputs,final,$(FINAL_INPUT) flow/final.tcl $(FLOW_LIBRARIES) $(FLOW_REPORTS) $(FUNC_SDC) $(LEVEL_INPUTS)))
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

# The routed layout's parasitics by the sign-off extraction, then the swaps
$(RECOVER_DB): $(call stamp,recover)
	@$(call make_folder,$(BLOCK_DIR)/recover)
	@$(call make_folder,$(LOG_DIR))
	@echo "stage recover"
	@VIEW_STEP=parasitics VIEW_DIR=$(BLOCK_DIR)/recover VIEW_DEF=$(BLOCK_DIR)/route/rdoq_route.def \
	    VIEW_RULES=$(KIT_UPDATE_DIR)/rcx_patterns_update.rules VIEW_RC=$(KIT_UPDATE_DIR)/setRC_update.tcl \
	    $(call extract_rc,flow/views.tcl,$(LOG_DIR)/recover_parasitics.log) \
	    || { tail -20 $(LOG_DIR)/recover_parasitics.log; exit 1; }
	@$(call pnr,flow/recover.tcl,$(LOG_DIR)/recover.log) || { tail -30 $(LOG_DIR)/recover.log; exit 1; }
	@grep -E "^recover:" $(LOG_DIR)/recover.log

$(FINAL_DB): $(call stamp,final)
	$(call run_stage,final)
	@cat $(BLOCK_DIR)/final/final_slack.txt
	@echo "electrical violations: $$(grep -c VIOLATED $(BLOCK_DIR)/final/final_electrical.txt)"

$(FINAL_GDS): $(call stamp,gds)
	@echo "stage gds"
	@$(call stream,flow/gds.py,$(BLOCK_DIR)/final/rdoq_final.def,$@,$(LOG_DIR)/gds.log) || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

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

# A level on the updated kit holds no cell that the update bans
LEVEL_CHECKS = $(if $(filter updated,$(LEVEL_KIT)),banned)

check-layout: $(SCAN_DB) $(if $(filter rdoq,$(LEVEL)),check-layout-cases)
	@python3 scripts/pin_order.py doc --table $(PIN_TABLE) --out $(PIN_DOC) --level $(LEVEL) --check
	$(call run_check,check_layout,LAYOUT=$(FLOORPLAN_DB) PIN_TABLE=$(PIN_TABLE) CHECKS="floorplan outline macros pins layers $(LEVEL_CHECKS)",layout_floorplan)
	$(call run_check,check_layout,LAYOUT=$(SCAN_DB) PIN_TABLE=$(PIN_TABLE) CHECKS="outline macros pins layers scan $(LEVEL_CHECKS)",layout_scan)

# The placed layout: legal cells on the grid, and the same targets
check-place: $(PLACE_DB)
	$(call run_check,check_constraints,LAYOUT=$(PLACE_DB) SDC=$(FUNC_SDC) REPORT_DIR=$(CHECK_DIR) ENDPOINTS=1 LEGAL=1,place_constraints)
	$(call run_check,check_layout,LAYOUT=$(PLACE_DB) PIN_TABLE=$(PIN_TABLE) CHECKS="outline macros pins layers scan $(LEVEL_CHECKS)",place_layout)

# ============================================================================
# Frozen outline and pin order
# ============================================================================

PIN_LAYOUT ?= $(BLOCK_DIR)/final/rdoq_final.def
CASE_DIR    = $(CHECK_DIR)/layout_cases

.PHONY: check-final-pins check-layout-cases

# Outline and pins of a final DEF against the table: the flow's own by
# default, or any other given as PIN_LAYOUT, such as an ECO's
check-final-pins: $(filter $(FINAL_DB),$(PIN_LAYOUT:.def=.odb))
	$(call run_check,check_layout,LAYOUT=$(PIN_LAYOUT) PIN_TABLE=$(PIN_TABLE) CHECKS="outline pins $(LEVEL_CHECKS)",pins_$(notdir $(basename $(PIN_LAYOUT))))

# Bad inputs in tests/cases/layout. A case edits a copy of the floorplan's
# DEF, or of the table when its name ends in _table. Its "# expect RUN:"
# lines name each run that must fail (check, floorplan or doc) and a pattern
# of the message it must fail with. A "# checks:" line names the checks of
# the check run, outline and pins by default. The cases edit rdoq's files.
check-layout-cases: $(FLOORPLAN_DB)
	@$(call make_folder,$(CASE_DIR)/block)
	@ln -sfn "$$(readlink -m $(BLOCK_DIR)/synth)" $(CASE_DIR)/block/synth
	@missed=0; \
	for case in $(sort $(wildcard tests/cases/layout/*.sed)); do \
	    name=$$(basename $$case .sed); \
	    layout=$(BLOCK_DIR)/floorplan/rdoq_floorplan.def; \
	    table=$(PIN_TABLE); \
	    if [[ $$name == *_table ]]; then \
	        table=$(CASE_DIR)/$$name.csv; sed -f $$case $(PIN_TABLE) > $$table; \
	    else \
	        layout=$(CASE_DIR)/$$name.def; sed -f $$case $(BLOCK_DIR)/floorplan/rdoq_floorplan.def > $$layout; \
	    fi; \
	    runs=$$(sed -n 's/^# expect \([a-z]*\): /\1 /p' $$case); \
	    [ -n "$$runs" ] || { echo "case $$name: MISSED, no expect line"; missed=1; }; \
	    while read -r run pattern; do \
	        [ -n "$$run" ] || continue; \
	        log=$(CASE_DIR)/$$name.$$run.log; \
	        case $$run in \
	            check)     checks=$$(sed -n 's/^# checks: //p' $$case); \
	                       LAYOUT=$$layout PIN_TABLE=$$table CHECKS="$${checks:-outline pins}" $(call pnr,scripts/check_layout.tcl,$$log) ;; \
	            floorplan) BLOCK_DIR=$(CASE_DIR)/block PIN_TABLE=$$table $(call pnr,flow/floorplan.tcl,$$log) ;; \
	            doc)       python3 scripts/pin_order.py doc --table $$table --out $(CASE_DIR)/$$name.rst > $$log 2>&1 ;; \
	            *)         echo "no run $$run" > $$log; false ;; \
	        esac && status=passed || status=failed; \
	        if [ $$status = failed ] && grep -qE -- "$$pattern" $$log; then \
	            echo "case $$name, $$run: FAIL as expected: $$(grep -m1 -E -- "$$pattern" $$log | cut -c1-150)"; \
	        else \
	            echo "case $$name, $$run: MISSED, the run $$status, see $$log"; missed=1; \
	        fi; \
	    done <<< "$$runs"; \
	done; \
	[ $$missed = 0 ] && echo "CHECK PASS: every layout case failed as expected" || { echo "CHECK FAIL: layout cases missed"; exit 1; }

# Timing gate before an outline is frozen: the survivor loop and the rate
# path of each table column on the placed layout, with placement estimates
# and after a trial global route. Both run, and the target fails if either
# misses.
GATE_DIR = $(BLOCK_DIR)/gate

gate: $(PLACE_DB) scripts/gate_timing.tcl
	@$(call make_folder,$(GATE_DIR))
	@failed=0; \
	for wires in placement global_route; do \
	    LAYOUT=$(PLACE_DB) REPORT_DIR=$(GATE_DIR) WIRES=$$wires $(call pnr,scripts/gate_timing.tcl,$(GATE_DIR)/gate_$$wires.log) || failed=1; \
	    grep -E "^(group|loop|rate_|all|GATE)|^gate_timing:" $(GATE_DIR)/gate_$$wires.log || tail -5 $(GATE_DIR)/gate_$$wires.log; \
	done; \
	[ $$failed = 0 ]

# The same worst setup endpoints of a sign-off run at each stage, each on
# its own estimate: placement, the tree on placement wires, a trial global
# route of the tree's database, the routed database on global routes and,
# ahead of a recovery stage, on the sign-off extraction, the final
# extraction, and the sign-off itself
CORRELATION_DIR     = $(BLOCK_DIR)/correlation
CORRELATION_SIGNOFF ?= $(BUILD_DIR)/signoff/$(LEVEL)/timing/func/SS/sta.tsv
CORRELATION_STAGES  = placement:$(PLACE_DB):placement tree:$(CTS_DB):tree groute:$(CTS_DB):global_route \
                      routed:$(ROUTE_DB):global_route \
                      $(if $(FINAL_SPEF),extracted:$(ROUTE_DB):extracted:$(FINAL_SPEF)) \
                      final:$(FINAL_DB):extracted:$(BLOCK_DIR)/final/rdoq_final.spef

correlation: $(FINAL_DB) scripts/stage_timing.tcl scripts/correlation.py
	@$(call make_folder,$(CORRELATION_DIR))
	@python3 scripts/correlation.py --select $(CORRELATION_SIGNOFF) --endpoints $(CORRELATION_DIR)/endpoints.txt
	@for stage in $(CORRELATION_STAGES); do \
	    IFS=: read -r name layout wires parasitics <<< "$$stage"; \
	    LAYOUT=$$layout WIRES=$$wires SPEF=$$parasitics ENDPOINTS=$(CORRELATION_DIR)/endpoints.txt \
	        REPORT=$(CORRELATION_DIR)/$$name.tsv $(call pnr,scripts/stage_timing.tcl,$(CORRELATION_DIR)/$$name.log) \
	        || { tail -5 $(CORRELATION_DIR)/$$name.log; exit 1; }; \
	done
	@python3 scripts/correlation.py --endpoints $(CORRELATION_DIR)/endpoints.txt \
	    $(foreach stage,$(CORRELATION_STAGES),--stage $(word 1,$(subst :, ,$(stage)))=$(CORRELATION_DIR)/$(word 1,$(subst :, ,$(stage))).tsv) \
	    --signoff $(CORRELATION_SIGNOFF) --report $(CORRELATION_DIR)/correlation.txt

check-slvt: $(PLACE_DB)
	$(call run_check,slvt_share,LAYOUT=$(PLACE_DB),slvt_place)

# Constraints and taps of the stitched layout, by the sign-off command
early: $(SCAN_DB)
	signoff run signoff/$(LEVEL).toml --early $(BLOCK_DIR)/scan/rdoq_scan.def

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
