# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of a level and the ECO
# ----------------------------------------------------------------------------

HANDOFF_DIR       = $(BLOCK_DIR)/handoff
HANDOFF_ECO_DIR   = $(ECO_DIR)/handoff
HANDOFF_NAMES     = rdoq.gds rdoq.lef rdoq.v rdoq_pg.v rdoq_slow.lib rdoq_fast.lib \
                    rdoq_slow_arrival.txt rdoq_fast_arrival.txt \
                    rdoq_SS.spef rdoq_TT.spef rdoq_FF.spef rdoq_func.sdc rdoq_shift.sdc
HANDOFF_VIEWS     = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))
HANDOFF_ECO_VIEWS = $(addprefix $(HANDOFF_ECO_DIR)/,$(HANDOFF_NAMES))
HANDOFF_ECO_RULES = $(KIT_UPDATE_DIR)/rcx_patterns_update.rules
HANDOFF_ECO_RC    = $(KIT_UPDATE_DIR)/setRC_update.tcl

# The level's own kit: as installed, or updated
ifeq ($(LEVEL_KIT),updated)
HANDOFF_RULES = $(HANDOFF_ECO_RULES)
HANDOFF_RC    = $(HANDOFF_ECO_RC)
else
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC    = $(PLATFORM_DIR)/setRC.tcl
endif
HANDOFF_CASES     = tests/cases/views

.PHONY: handoff handoff-eco check-views check-views-eco check-views-cases picture-small strict-vt-timing

handoff:     $(HANDOFF_VIEWS)
handoff-eco: $(HANDOFF_ECO_VIEWS)

# ============================================================================
# Views of one database
# ============================================================================

# $(call views_step,folder,database,log,settings)
views_step = VIEW_DIR=$(1) VIEW_DB=$(2) $(4) $(call pnr,flow/views.tcl,$(LOG_DIR)/$(3).log) \
    || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }

# $(call handoff_views,folder,database,GDS,extraction rules,wire settings,log name,DEF)
define handoff_views
$(1)/rdoq_views.sdc: $(FUNC_SDC)
	@$$(call make_folder,$(1))
	grep -v "^set_driving_cell" $$< > $$@

$(1)/rdoq_SS.spef: $(2) $(4) $(5) flow/views.tcl
	@$$(call make_folder,$(1))
	@$$(call make_folder,$(LOG_DIR))
	@echo "$(6) parasitics"
	@VIEW_STEP=parasitics VIEW_DIR=$(1) VIEW_DEF=$(7) VIEW_RULES=$(4) VIEW_RC=$(5) \
	    $$(call extract_rc,flow/views.tcl,$(LOG_DIR)/$(6)_parasitics.log) \
	    || { tail -20 $(LOG_DIR)/$(6)_parasitics.log; exit 1; }

# The rules hold one corner, so TT and FF are the SS extraction
$(1)/rdoq_TT.spef $(1)/rdoq_FF.spef: $(1)/rdoq_SS.spef
	cp $$< $$@

$(1)/rdoq_slow.lib $(1)/rdoq_slow_arrival.txt &: $(2) $(1)/rdoq_SS.spef $(1)/rdoq_views.sdc flow/views.tcl $(FLOW_LIBRARIES)
	@echo "$(6) slow"
	@$$(call views_step,$(1),$(2),$(6)_slow,VIEW_STEP=liberty VIEW_CORNER=slow VIEW_SDC=$(1)/rdoq_views.sdc VIEW_SPEF=$(1)/rdoq_SS.spef)

$(1)/rdoq_fast.lib $(1)/rdoq_fast_arrival.txt &: $(2) $(1)/rdoq_FF.spef $(1)/rdoq_views.sdc flow/views.tcl $(FLOW_LIBRARIES)
	@echo "$(6) fast"
	@$$(call views_step,$(1),$(2),$(6)_fast,VIEW_STEP=liberty VIEW_CORNER=fast VIEW_SDC=$(1)/rdoq_views.sdc VIEW_SPEF=$(1)/rdoq_FF.spef)

$(1)/rdoq.lef $(1)/rdoq.v $(1)/rdoq_pg.v &: $(2) flow/views.tcl $(FLOW_LIBRARIES)
	@$$(call make_folder,$(1))
	@$$(call make_folder,$(LOG_DIR))
	@echo "$(6) abstract"
	@$$(call views_step,$(1),$(2),$(6)_abstract,VIEW_STEP=abstract)

$(1)/rdoq_func.sdc: $(2) $(1)/rdoq_SS.spef $(FUNC_SDC) flow/views.tcl $(FLOW_LIBRARIES)
	@echo "$(6) func constraints"
	@$$(call views_step,$(1),$(2),$(6)_func,VIEW_STEP=sdc VIEW_MODE=func VIEW_MODE_SDC=$(FUNC_SDC) VIEW_SPEF=$(1)/rdoq_SS.spef)

$(1)/rdoq_shift.sdc: $(2) $(1)/rdoq_SS.spef $(SHIFT_SDC) flow/views.tcl $(FLOW_LIBRARIES)
	@echo "$(6) shift constraints"
	@$$(call views_step,$(1),$(2),$(6)_shift,VIEW_STEP=sdc VIEW_MODE=shift VIEW_MODE_SDC=$(SHIFT_SDC) VIEW_SPEF=$(1)/rdoq_SS.spef)

$(1)/rdoq.gds: $(3)
	@$$(call make_folder,$(1))
	cp $$< $$@
endef

# The level with its own kit, the ECO with the update's capacitance
$(eval $(call handoff_views,$(HANDOFF_DIR),$(FINAL_DB),$(FINAL_GDS),$(HANDOFF_RULES),$(HANDOFF_RC),views,$(BLOCK_DIR)/final/rdoq_final.def))
$(eval $(call handoff_views,$(HANDOFF_ECO_DIR),$(ECO_DB),$(ECO_GDS),$(HANDOFF_ECO_RULES),$(HANDOFF_ECO_RC),views_eco,$(ECO_DEF)))

# ============================================================================
# View checks
# ============================================================================

check-views: $(HANDOFF_VIEWS) scripts/check_views.py
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --def $(BLOCK_DIR)/final/rdoq_final.def \
	    --config signoff/$(LEVEL).toml

check-views-eco: $(HANDOFF_ECO_VIEWS) scripts/check_views.py
	python3 scripts/check_views.py --views $(HANDOFF_ECO_DIR) --def $(ECO_DEF) \
	    --config signoff/rdoq_eco.toml

# A small layout whose views pass, and copies of it with one fault each,
# every one of which the check must refuse with its own message
VIEW_CASE_NAMES = rdoq.lef rdoq_slow.lib rdoq_fast.lib rdoq_slow_arrival.txt rdoq_fast_arrival.txt
VIEW_CASES      = moved_pin:pin_shapes over_budget:setup_margin missing:missing_file unparsed:unparsed

check-views-cases: scripts/check_views.py
	@python3 scripts/check_views.py --views $(HANDOFF_CASES)/good --def $(HANDOFF_CASES)/rdoq.def \
	    --config signoff/rdoq.toml --present "$(VIEW_CASE_NAMES)" > /dev/null \
	    || { echo "check-views-cases: FAIL, the good case does not pass"; exit 1; }
	@echo "check-views-cases: good passes"
	@for entry in $(VIEW_CASES); do \
	    name=$${entry%%:*}; reason=$${entry#*:}; \
	    output=$$(python3 scripts/check_views.py --views $(HANDOFF_CASES)/$$name --def $(HANDOFF_CASES)/rdoq.def \
	        --config signoff/rdoq.toml --present "$(VIEW_CASE_NAMES)" 2>&1); status=$$?; \
	    echo "$$output" | grep -E "FAIL" | sed "s/^/  $$name: /"; \
	    if [ $$status -eq 0 ] || ! echo "$$output" | grep -q "FAIL.*$$reason"; then \
	        echo "check-views-cases: FAIL, $$name was not refused for $$reason"; exit 1; \
	    fi; \
	done
	@echo "check-views-cases: PASS, every bad case refused"

# ============================================================================
# README picture
# ============================================================================

# The README's picture of a level's final layout, small enough for the page.
# At 1,200 pixels the layout of rdoq_s8 gave 418 kB, so it takes 960.
SMALL_PICTURE_LAYOUT ?= $(BLOCK_DIR)/final/rdoq_final.def
SMALL_PICTURE_WIDTH  ?= 960
SMALL_PICTURE_PIXELS  = 1200
SMALL_PICTURE_BYTES   = 300000
SMALL_PICTURE         = doc/$(LEVEL)_layout_small.png

picture-small: $(filter $(FINAL_DB),$(SMALL_PICTURE_LAYOUT:.def=.odb)) scripts/picture.tcl
	@$(call make_folder,$(PICTURE_DIR))
	@$(call make_folder,$(LOG_DIR))
	@rm -f $(PICTURE_DIR)/small.png
	@LAYOUT=$(SMALL_PICTURE_LAYOUT) PICTURE=$(PICTURE_DIR)/small.png SUPPLIES=0 WIDTH=$(SMALL_PICTURE_WIDTH) \
	    $(call view,scripts/picture.tcl,$(LOG_DIR)/picture_small.log) || { tail -5 $(LOG_DIR)/picture_small.log; exit 1; }
	@[ -s $(PICTURE_DIR)/small.png ] || { echo "picture-small: FAIL, no picture written"; exit 1; }
	@width=$$(od -An -tu1 -j16 -N4 $(PICTURE_DIR)/small.png | awk '{ print $$1 * 16777216 + $$2 * 65536 + $$3 * 256 + $$4 }'); \
	bytes=$$(stat -c %s $(PICTURE_DIR)/small.png); \
	echo "picture-small: $$width pixels wide, $$bytes bytes, from $(SMALL_PICTURE_LAYOUT)"; \
	if [ "$$width" -gt $(SMALL_PICTURE_PIXELS) ] || [ "$$bytes" -gt $(SMALL_PICTURE_BYTES) ]; then \
	    echo "picture-small: FAIL, over $(SMALL_PICTURE_PIXELS) pixels or $(SMALL_PICTURE_BYTES) bytes"; exit 1; \
	fi
	cp $(PICTURE_DIR)/small.png $(SMALL_PICTURE)

# ============================================================================
# Stricter reading of the kit update
# ============================================================================

# Setup at SS and hold at FF with every SLVT register and clock gate in LVT,
# one corner a session. The database is read and left unchanged.
STRICT_VT_DIR       = $(BLOCK_DIR)/strict_vt
STRICT_VT_THREADS   = 4
STRICT_VT_LAYOUT   ?= $(FINAL_DB)
STRICT_VT_SLOW_SPEF ?= $(HANDOFF_DIR)/rdoq_SS.spef
STRICT_VT_FAST_SPEF ?= $(HANDOFF_DIR)/rdoq_FF.spef

strict-vt-timing: private FLOW_THREADS = $(STRICT_VT_THREADS)

strict-vt-timing: $(STRICT_VT_LAYOUT) $(STRICT_VT_SLOW_SPEF) $(STRICT_VT_FAST_SPEF) $(BANNED_CELLS) $(SLVT_WIDE_CELLS) \
                  scripts/strict_vt_timing.tcl $(FLOW_LIBRARIES)
	@$(call make_folder,$(STRICT_VT_DIR))
	@for entry in slow:$(STRICT_VT_SLOW_SPEF) fast:$(STRICT_VT_FAST_SPEF); do \
	    corner=$${entry%%:*}; \
	    LAYOUT=$(STRICT_VT_LAYOUT) CORNER=$$corner SPEF=$${entry#*:} REPORT_DIR=$(STRICT_VT_DIR) THREADS=$(STRICT_VT_THREADS) \
	        $(call pnr,scripts/strict_vt_timing.tcl,$(STRICT_VT_DIR)/strict_vt_$$corner.log) \
	        || { tail -5 $(STRICT_VT_DIR)/strict_vt_$$corner.log; exit 1; }; \
	    cat $(STRICT_VT_DIR)/strict_vt_$$corner.txt; \
	done

# ============================================================================
# Input-port hold
# ============================================================================

# The worst hold from an input port at FF, on the hand-off parasitics, in a
# session of the fast corner alone; a level may ask for a margin
PORT_HOLD_LEAST ?= 0

.PHONY: port-hold

port-hold: $(FINAL_DB) $(HANDOFF_DIR)/rdoq_FF.spef scripts/port_hold.tcl
	$(call run_check,port_hold,LAYOUT=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/rdoq_FF.spef REPORT=$(CHECK_DIR)/port_hold_fast.txt LEAST=$(PORT_HOLD_LEAST),port_hold)
