# ===========================================================================
# stages.mk : clock tree and global route stages
# ===========================================================================

FAST_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FAST_LIB

FLOW_CORNERS := flow/common/corners.tcl flow/common/save.tcl flow/tdec/config.tcl tools/tools.mk \
                $(FUNC_SDC) $(SDC_HELPER) $(PLATFORM_RC) $(SLOW_LIB) $(FAST_LIB) $(RUNTIME_LIBS) $(MACRO_LEFS)

$(eval $(call stamp,cts,$(BUILD)/placed.odb $(FLOW_CORNERS) flow/common/paths.tcl flow/common/clock_report.tcl flow/common/scan_cells.tcl flow/common/fanout_tree.tcl flow/tdec/cts.tcl,$(FLOW_THREADS)))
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
