# ===========================================================================
# eco.mk : targets of the ECOs that made the layouts R106 to R109
# ===========================================================================

# Kept as they stood at commit 12b7ad6, where flow/tdec/stages.mk and
# eco/final/final.mk held them. No makefile of the tree includes this file;
# each target runs at the commit that eco/delivered/README.rst names for it,
# whose flow/tdec holds its script.

# From flow/tdec/stages.mk
# The busy flag's frame_received term as an ECO on a routed database of the
# RTL before it (ECO_FROM), written as this build's ECO stage: busy-eco
# made R106 and R107 at commit d3a23dd; layout-eco adds repeaters to the
# term, sizing for the limits and setup repair (eco_layout.tcl)
busy-eco:
	@test -s "$(ECO_FROM)" || { echo "ECO_FROM names no routed database"; exit 1; }
	$(call layout_stage,eco,flow/tdec/eco_busy.tcl,$(ECO_FROM))

# How far the ECO may move a cell that it sizes up (um, 0 in place) and how
# many passes of sizing it makes; the final revision's target sets both
ECO_MOVE_REACH   ?= 0
ECO_LIMIT_PASSES ?= 1
export ECO_MOVE_REACH ECO_LIMIT_PASSES

layout-eco:
	@test -s "$(ECO_FROM)" || { echo "ECO_FROM names no routed database"; exit 1; }
	$(call layout_stage,eco,flow/tdec/eco_layout.tcl,$(ECO_FROM))

# Delay cells at the hold ends that the layout ECO left short, on this
# build's ECO database, which it writes again (eco_hold.tcl)
hold-eco:
	@test -s $(BUILD)/eco.odb || { echo "$(BUILD) holds no ECO database"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_OUTPUT=$(BUILD)/eco FLOW_REPORTS=$(BUILD)/reports FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=$(FUNC_SDC) FLOW_INPUT_DB=$(BUILD)/eco.odb \
	$(call layout,$(BUILD)/logs/eco_hold,flow/tdec/eco_hold.tcl)

# From eco/final/final.mk
# The busy flag's frame_received term as an ECO on a routed database of
# the final revision before it (ECO_FROM), as busy-eco and layout-eco do for
# the base
busy-eco-final:
	$(FINAL_MAKE) busy-eco ECO_FROM=$(abspath $(ECO_FROM))

layout-eco-final:
	$(FINAL_MAKE) layout-eco ECO_FROM=$(abspath $(ECO_FROM)) ECO_MOVE_REACH=30 ECO_LIMIT_PASSES=2

hold-eco-final:
	$(FINAL_MAKE) hold-eco
