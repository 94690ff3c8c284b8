# ===========================================================================
# views.mk : hand-off views of the routed block
# ===========================================================================

HANDOFF      := $(BUILD)/handoff
VIEWS_WORK   := $(BUILD)/views_work
SHIFT_SDC    := constraints/tdec_shift.sdc
TYPICAL_LIB  := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_NOM      := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

CELL_LIB_ss_100C_1v60 := $(SLOW_LIB)
CELL_LIB_tt_025C_1v80 := $(TYPICAL_LIB)
CELL_LIB_ff_n40C_1v95 := $(FAST_LIB)

RULES_ss_100C_1v60    := $(RCX_MAX)
RULES_tt_025C_1v80    := $(RCX_NOM)
RULES_ff_n40C_1v95    := $(RCX_MIN)

# The mode's constraints are read on the slow corner's parasitics
MODE_CORNER  := ss_100C_1v60

VIEW_FILES := $(addprefix $(HANDOFF)/,tdec.gds tdec.lef tdec.v tdec_pg.v \
                $(foreach corner,$(VIEW_CORNERS),tdec_$(corner).lib tdec_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),tdec_$(mode).sdc))

VIEW_SCRIPTS := flow/tdec/views_boundary.tcl flow/common/clock_report.tcl flow/common/paths.tcl

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# views_session NAME SCRIPT SETTINGS: one layout session on the routed database
define views_session
	@mkdir -p $(HANDOFF) $(BUILD)/logs $(BUILD)/reports
	$(3) FLOW_INPUT_DB=$(BUILD)/final.odb FLOW_THREADS=$(FLOW_THREADS) VIEW_OUTPUT=$(HANDOFF) VIEW_REPORTS=$(BUILD)/reports \
	$(call layout,$(BUILD)/logs/views_$(1),$(2))
endef

# The views take the layout stages as they stand (as_built gives make -o on
# their outputs, final.gds too), so the GDS is compared and copied on every
# call: a prerequisite on final.gds, which as_built marks old, would never
# copy a newer layout's
$(HANDOFF)/tdec.gds: FORCE
	@mkdir -p $(HANDOFF)
	@test -s $(BUILD)/final.gds || { echo "$(BUILD) holds no final.gds"; exit 1; }
	cmp -s $(BUILD)/final.gds $@ || cp $(BUILD)/final.gds $@

$(HANDOFF)/tdec.lef $(HANDOFF)/tdec.v $(HANDOFF)/tdec_pg.v &: $(BUILD)/final.odb flow/tdec/views_abstract.tcl flow/tdec/config.tcl
	$(call views_session,abstract,flow/tdec/views_abstract.tcl)

# The timing model is characterized over input transition and load, so its
# constraints leave out the driving cell, which names a cell of the slow
# library whatever the corner.
$(VIEWS_WORK)/tdec_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^ *set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF)/tdec_%.lib $(HANDOFF)/tdec_%.spef: $(BUILD)/final.odb $(VIEWS_WORK)/tdec_func_model.sdc $(SDC_HELPER) \
                                              flow/tdec/views_corner.tcl flow/common/extraction.tcl tools/hooks/extraction.tcl $(VIEW_SCRIPTS) $(RUNTIME_LIBS) \
                                              $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(RCX_MAX) $(RCX_NOM) $(RCX_MIN)
	$(if $(CELL_LIB_$*),,$(error no cell library for corner $*))
	$(call views_session,$*,flow/tdec/views_corner.tcl,VIEW_CORNER=$* VIEW_CELL_LIB=$(CELL_LIB_$*) VIEW_RULES=$(RULES_$*) \
	  VIEW_SDC=$(VIEWS_WORK)/tdec_func_model.sdc)

$(HANDOFF)/tdec_%.sdc: constraints/tdec_%.sdc $(HANDOFF)/tdec_$(MODE_CORNER).spef $(SDC_HELPER) \
                       flow/tdec/views_mode.tcl $(VIEW_SCRIPTS) $(RUNTIME_LIBS)
	$(call views_session,$*,flow/tdec/views_mode.tcl,VIEW_MODE=$* VIEW_CORNER=$(MODE_CORNER) \
	  VIEW_CELL_LIB=$(CELL_LIB_$(MODE_CORNER)) VIEW_SDC=$< VIEW_SPEF=$(HANDOFF)/tdec_$(MODE_CORNER).spef)

$(HANDOFF)/manifest.txt: $(VIEW_FILES)
	cd $(HANDOFF) && for view in $(notdir $(VIEW_FILES)); do \
	  printf '%-24s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); \
	done > $(notdir $@)

views: $(HANDOFF)/manifest.txt
	cat $<
	cat $(BUILD)/reports/views_*_parasitics.txt

# ---------------------------------------------------------------------------
# Check of the views
# ---------------------------------------------------------------------------

CHECK_VIEWS = python3 checks/check_views.py --def $(BUILD)/final.def --handoff $(HANDOFF) \
                $(foreach corner,$(VIEW_CORNERS),--corner $(corner)) $(foreach mode,$(VIEW_MODES),--mode $(mode))

check-views: $(HANDOFF)/manifest.txt
	$(CHECK_VIEWS) > $(BUILD)/reports/check_views.txt; status=$$?; cat $(BUILD)/reports/check_views.txt; exit $$status

# A copy of the abstract without the pin dec_valid must fail on the
# abstract's pins and on nothing else
check-views-fault: $(HANDOFF)/manifest.txt
	@mkdir -p $(BUILD)/fault/views
	awk '$$1 == "PIN" && $$2 == "dec_valid" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "dec_valid" { skip = 0 }' \
	  $(HANDOFF)/tdec.lef > $(BUILD)/fault/views/tdec.lef
	[ $$(grep -c '^ *PIN ' $(BUILD)/fault/views/tdec.lef) -eq $$(( $$(grep -c '^ *PIN ' $(HANDOFF)/tdec.lef) - 1 )) ]
	! $(CHECK_VIEWS) --lef $(BUILD)/fault/views/tdec.lef > $(BUILD)/fault/views/check_views.txt
	cat $(BUILD)/fault/views/check_views.txt
	grep -q '^FAIL lef pins .*missing dec_valid' $(BUILD)/fault/views/check_views.txt
	grep -q '^FAIL check-views: 1 of ' $(BUILD)/fault/views/check_views.txt

# ---------------------------------------------------------------------------
# Pin table of the integration notes
# ---------------------------------------------------------------------------

PIN_TABLE_RUN ?= $(shell git rev-parse --short HEAD)

pin-table: $(BUILD)/final.def
	python3 doc/pin_table.py --def $< --run '$(PIN_TABLE_RUN)' --output doc/integration_pins.rst

# ---------------------------------------------------------------------------
# Final revision
# ---------------------------------------------------------------------------

# Outputs of a build's layout stages, which the views take as they stand
LAYOUT_STAGES := floorplan scan pdn global_place stitch placed cts groute route eco limits hold final
as_built = $(foreach stage,$(LAYOUT_STAGES),-o $(1)/$(stage).odb -o $(1)/$(stage).def) \
           -o $(1)/final.gds -o $(1)/synth/$(DESIGN_TOP).v

ifneq ($(BUILD),$(FINAL_BUILD))

# The final revision's database comes from final-revision, so its views are
# built on it without running any stage again
views-final check-views-final:
	@test -s $(FINAL_BUILD)/final.odb -a -s $(FINAL_BUILD)/final.gds || \
	  { echo "$(FINAL_BUILD) holds no routed database and GDS: run make final-revision first"; exit 1; }
	$(FINAL_MAKE) $(call as_built,$(FINAL_BUILD)) $(patsubst %-final,%,$@)

endif

.PHONY: views check-views check-views-fault pin-table views-final check-views-final
