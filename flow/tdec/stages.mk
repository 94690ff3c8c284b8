# ===========================================================================
# stages.mk : clock tree and global route stages
# ===========================================================================

FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FAST_LIB

FLOW_CORNERS := flow/common/corners.tcl flow/common/save.tcl flow/tdec/config.tcl tools/tools.mk \
                $(FUNC_SDC) $(SDC_HELPER) $(PLATFORM_RC) $(SLOW_LIB) $(FAST_LIB) $(RUNTIME_LIBS) $(MACRO_LEFS)

$(eval $(call stamp,cts,$(BUILD)/placed.odb $(FLOW_CORNERS) flow/common/paths.tcl flow/common/clock_report.tcl flow/common/scan_cells.tcl flow/common/fanout_tree.tcl flow/tdec/cts.tcl tools/hooks/clock_tree.tcl tools/hooks/clock_balance.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,groute,$(BUILD)/cts.odb $(FLOW_CORNERS) flow/common/paths.tcl flow/common/clock_report.tcl flow/tdec/global_route.tcl,$(FLOW_THREADS)))

# ---------------------------------------------------------------------------
# Clock trees and global route
# ---------------------------------------------------------------------------

$(BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,cts,flow/tdec/cts.tcl,$(BUILD)/placed.odb)

$(BUILD)/groute.odb: $(STAMPS)/groute.sum
	$(call layout_stage,groute,flow/tdec/global_route.tcl,$(BUILD)/cts.odb)

cts:    $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb

.PHONY: cts groute

# ---------------------------------------------------------------------------
# Detailed route, ECO, final database and GDS
# ---------------------------------------------------------------------------

# An iteration limit for trial routes on a congested placement; empty in
# the flow, where the router runs to its end
FLOW_ROUTE_ITERATIONS ?=
export FLOW_ROUTE_ITERATIONS

# The kit's extraction rules at their maximum and minimum, for the slow and
# the fast corner
RCX_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_MAX RCX_MIN

CELL_GDS     := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
MACRO_GDS    := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
PYTHON_EXE   ?= python3

# How far the limits stage may move a cell that it sizes up (um, 0 in
# place) and how many passes of sizing it makes; the final revision sets
# both (final.mk)
ECO_MOVE_REACH   ?= 0
ECO_LIMIT_PASSES ?= 1
export ECO_MOVE_REACH ECO_LIMIT_PASSES

$(eval $(call stamp,route,$(BUILD)/groute.odb $(FLOW_CORNERS) flow/common/route_finish.tcl flow/tdec/detail_route.tcl,$(FLOW_THREADS) $(FLOW_ROUTE_ITERATIONS)))
$(eval $(call stamp,eco,$(BUILD)/route.odb $(FLOW_CORNERS) $(RCX_MAX) $(RCX_MIN) flow/common/clock_report.tcl flow/common/route_finish.tcl flow/common/extraction.tcl flow/common/antenna_pins.tcl flow/common/antenna_pins_check.tcl flow/common/cell_changes.tcl flow/tdec/eco.tcl tools/hooks/extraction.tcl tools/hooks/routed_repair.tcl tools/hooks/signoff_aim.tcl,$(FLOW_THREADS) $(FLOW_ROUTE_ITERATIONS)))
$(eval $(call stamp,limits,$(BUILD)/eco.odb $(FLOW_CORNERS) $(RCX_MAX) $(RCX_MIN) flow/common/route_finish.tcl flow/common/extraction.tcl flow/common/cell_changes.tcl flow/common/antenna_pins.tcl flow/common/antenna_pins_check.tcl flow/tdec/eco_limits.tcl tools/hooks/extraction.tcl tools/hooks/routed_setup.tcl tools/hooks/signoff_aim.tcl,$(FLOW_THREADS) $(ECO_MOVE_REACH) $(ECO_LIMIT_PASSES)))
$(eval $(call stamp,hold,$(BUILD)/limits.odb $(FLOW_CORNERS) $(RCX_MAX) $(RCX_MIN) flow/common/route_finish.tcl flow/common/extraction.tcl flow/common/cell_changes.tcl flow/common/antenna_pins.tcl flow/common/antenna_pins_check.tcl flow/tdec/eco_hold.tcl tools/hooks/extraction.tcl tools/hooks/signoff_aim.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,final,$(BUILD)/hold.odb $(FLOW_CORNERS) $(RCX_MAX) $(RCX_MIN) flow/common/paths.tcl flow/common/clock_report.tcl flow/common/extraction.tcl flow/tdec/final.tcl tools/hooks/extraction.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,gds,$(BUILD)/final.odb flow/tdec/merge_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN_TOP)))

$(BUILD)/route.odb: $(STAMPS)/route.sum
	$(call layout_stage,route,flow/tdec/detail_route.tcl,$(BUILD)/groute.odb)

# The ECO round repairs hold, limits and setup on the routed database, or
# passes it on unchanged where nothing fails
$(BUILD)/eco.odb: $(STAMPS)/eco.sum
	$(call layout_stage,eco,flow/tdec/eco.tcl,$(BUILD)/route.odb)

# Sizing and buffers for the limits, and setup repair, on the routed
# database of the ECO stage, or its database unchanged where nothing fails
# (eco_limits.tcl)
$(BUILD)/limits.odb: $(STAMPS)/limits.sum
	$(call layout_stage,limits,flow/tdec/eco_limits.tcl,$(BUILD)/eco.odb)

# Delay cells at the hold ends that the limits stage left short
# (eco_hold.tcl)
$(BUILD)/hold.odb: $(STAMPS)/hold.sum
	$(call layout_stage,hold,flow/tdec/eco_hold.tcl,$(BUILD)/limits.odb)

$(BUILD)/final.odb: $(STAMPS)/final.sum
	$(call layout_stage,final,flow/tdec/final.tcl,$(BUILD)/hold.odb)

$(BUILD)/final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PYTHON_EXE) flow/tdec/merge_gds.py --def $(BUILD)/final.def --lyt $(KLAYOUT_TECH) --top $(DESIGN_TOP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)) \
	  --output $@ --report $(BUILD)/reports/gds_summary.txt > $(BUILD)/logs/gds.log 2>&1 || { tail -n 5 $(BUILD)/logs/gds.log; exit 1; }
	cat $(BUILD)/reports/gds_summary.txt

route:  $(BUILD)/route.odb
eco:    $(BUILD)/eco.odb
limits: $(BUILD)/limits.odb
hold:   $(BUILD)/hold.odb
final:  $(BUILD)/final.odb $(BUILD)/netlist/final.v
gds:    $(BUILD)/final.gds

.PHONY: route eco limits hold final gds

# ---------------------------------------------------------------------------
# Routed check
# ---------------------------------------------------------------------------

ROUTED_FAULT := $(BUILD)/fault/check_routed

# check_routed DEF SDC PENDING REPORT_DIR [DRC_AREA]
define check_routed
	$(CHECK_ENV) CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_PENDING=$(3) CHECK_REPORT=$(4)/check_routed.txt \
	  CHECK_DRC_AREA="$(5)" $(call layout,$(4)/check_routed,checks/check_routed.tcl)
endef

check-routed: $(BUILD)/hold.odb
	$(call check_routed,$(BUILD)/hold.def,$(FUNC_SDC),signoff/pending,$(BUILD)/reports)

# A copy with one planted fault for each gate, and an empty pending list,
# must fail on every gate. The router's checker looks only at the area of
# the planted wire, where the keep-out leaves no other metal.
check-routed-fault: $(BUILD)/hold.odb
	@mkdir -p $(ROUTED_FAULT)
	python3 checks/plant_route_fault.py --def $(BUILD)/hold.def --sdc $(FUNC_SDC) --output $(ROUTED_FAULT)
	: > $(ROUTED_FAULT)/pending
	! $(call check_routed,$(ROUTED_FAULT)/$(notdir $(BUILD)/hold.def),$(ROUTED_FAULT)/$(notdir $(FUNC_SDC)),$(ROUTED_FAULT)/pending,$(ROUTED_FAULT),$$(cat $(ROUTED_FAULT)/drc_area))
	grep -q '^     constraint .*planted_no_such_port' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^     unconstrained sym_ready$$' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^     macro .*u_sym_mem_1.u_sram:off-grid$$' $(ROUTED_FAULT)/check_routed.txt
	grep -Eq '^     macro .*(u_sym_mem_0.u_sram:overlaps:.*u_sym_mem_1|u_sym_mem_1.u_sram:overlaps:.*u_sym_mem_0)' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^     loose u_dec_mem.u_sram/vccd1$$' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^     unrouted hreadyout$$' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^FAIL router drc  *[1-9]' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^FAIL setup slack .*slow -[0-9.]* ns at dec_valid' $(ROUTED_FAULT)/check_routed.txt
	grep -q '^FAIL hold slack .*fast -[0-9.]* ns at dec_last' $(ROUTED_FAULT)/check_routed.txt

.PHONY: check-routed check-routed-fault
