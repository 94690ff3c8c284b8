# ===========================================================================
# final.mk : final revision on the base revision's floorplan
# ===========================================================================

# The base build whose floorplan is frozen, the patched copy of the sources,
# and the layout build of the copy, which lies inside it as a checkout's does.
# The base's pins are complete once its stitch stage has placed the scan
# pins, so the frozen floorplan starts from its placed DEF.
FINAL_BASE   ?= $(BUILD)
FINAL_START  ?= $(FINAL_BASE)/placed.def
BUILD_FINAL  ?= build/$(DESIGN_TOP)_final/src
FINAL_BUILD  := $(BUILD_FINAL)/build/$(DESIGN_TOP)

FINAL_PATCH   := eco/final/subset_maxstar.patch
# runs/signoff.csv carries the recorded figures that sign-off's record
# check compares the final revision's run with.
FINAL_SOURCES := rtl tb tests models designs constraints model doc flow signoff runs/signoff.csv
FINAL_STAGES  ?= final gds

ifeq ($(BUILD),$(FINAL_BUILD))

# ---------------------------------------------------------------------------
# Patched copy (second make, on the final build)
# ---------------------------------------------------------------------------

$(eval $(call stamp,final_sources,$(shell find $(FINAL_SOURCES) -type f -not -path '*/__pycache__/*') $(FINAL_PATCH),$(BUILD_FINAL)))

# The copy also takes doc, flow and signoff, which its design description
# and sign-off configuration name. Its test cases get the final revision's
# expected words from the model.
$(BUILD_FINAL)/designs/$(DESIGN_TOP).json: $(STAMPS)/final_sources.sum
	@mkdir -p $(BUILD_FINAL) $(BUILD)/logs
	rm -rf $(addprefix $(BUILD_FINAL)/,$(FINAL_SOURCES))
	cp -r --parents $(FINAL_SOURCES) $(BUILD_FINAL)/
	find $(BUILD_FINAL) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD_FINAL) < $(FINAL_PATCH)
	cd $(BUILD_FINAL) && python3 -m model.maxstar --output tests/cases > $(abspath $(BUILD))/logs/final_cases.log
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["files"] != json.load(open(sys.argv[2]))["files"])' \
	  designs/$(DESIGN_TOP).json $@ || { echo "the patch changes the design's file list, which synthesis takes from the repository"; exit 1; }

# ---------------------------------------------------------------------------
# Frozen floorplan (second make, on the final build)
# ---------------------------------------------------------------------------

# The stage writes floorplan.odb beside this DEF. The base's rule for
# floorplan.odb would run the base's floorplan script, so the stages after
# this one run with -o on that database.
$(eval $(call stamp,frozen_floorplan,$(BUILD)/synth/$(DESIGN_TOP).v $(FINAL_START) $(FLOW_COMMON) flow/common/scan_cells.tcl flow/tdec/frozen_floorplan.tcl,$(FLOW_THREADS)))

$(BUILD)/floorplan.def: export FLOW_BASE_DEF := $(FINAL_START)
$(BUILD)/floorplan.def: $(STAMPS)/frozen_floorplan.sum | setup
	$(call layout_stage,floorplan,flow/tdec/frozen_floorplan.tcl,)

else

# ---------------------------------------------------------------------------
# Final revision
# ---------------------------------------------------------------------------

# The final revision's engine region is full, so the limits stage moves a
# driver that it sizes up as far as 30 um and sizes in two passes, the
# second on the route of the first (R109)
FINAL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(FINAL_BUILD) FINAL_BASE=$(FINAL_BASE) FINAL_START=$(FINAL_START) \
             BUILD_FINAL=$(BUILD_FINAL) DESIGN_FILES='$(addprefix $(BUILD_FINAL)/,$(DESIGN_FILES))' ECO_MOVE_REACH=30 ECO_LIMIT_PASSES=2

# Copy and patch, synthesis as in the base, the frozen floorplan, then the
# base's own stages from scan replacement on
final-revision: $(FINAL_START:.def=.odb)
	$(FINAL_MAKE) $(BUILD_FINAL)/designs/$(DESIGN_TOP).json
	$(FINAL_MAKE) synth
	$(FINAL_MAKE) $(FINAL_BUILD)/floorplan.def
	$(FINAL_MAKE) -o $(FINAL_BUILD)/floorplan.odb $(FINAL_STAGES)

# Sign-off reads the bench and its cases from the root it runs in, so the
# function checks run in the copy. The lock check compares the repository
# with the locked files beside it and runs from here.
final-function:
	$(FINAL_MAKE) $(BUILD_FINAL)/designs/$(DESIGN_TOP).json
	signoff validate signoff/$(DESIGN_TOP)_final.toml
	signoff run signoff/$(DESIGN_TOP)_final.toml --only lock --out build/signoff/$(DESIGN_TOP)_final-lock
	cd $(BUILD_FINAL) && signoff run signoff/$(DESIGN_TOP)_final.toml --only design,bench -j $(FLOW_THREADS)

.PHONY: final-revision final-function

endif

include checks/compare_def.mk
