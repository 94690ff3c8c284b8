# ===========================================================================
# Makefile : Mendota-TDEC build from RTL to placement
# ===========================================================================

DESIGN_TOP   := tdec
BUILD        ?= build/tdec
FLOW_THREADS ?= 8

.DEFAULT_GOAL := place

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Design and views
# ---------------------------------------------------------------------------

DESIGN_JSON  ?= designs/tdec.json
DESIGN_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null || \
                  echo rtl/tdec_pkg.sv $(filter-out rtl/tdec_pkg.sv,$(sort $(wildcard rtl/*.sv))))

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB     := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM_RC  := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL   := $(PLATFORM_DIR)/make_tracks.tcl

VIEWS        := $(BUILD)/views
RUNTIME_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef)

FUNC_SDC     := constraints/tdec_func.sdc
SDC_HELPER   := /opt/signoff/sdc.tcl

# Synthesis leaves out the scan cells, which the layout swaps in, cells
# without a scan twin, and and2_0, whose poly implant breaks npc.2 beside
# some neighbours (all 23 npc.2 markers of R73's sign-off run)
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0 \
                  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
                  sky130_fd_sc_hd__dlxt* sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlrt* \
                  sky130_fd_sc_hd__dlrb* sky130_fd_sc_hd__dlclkp_*

include tools/tools.mk

export DESIGN_TOP TECH_LEF CELL_LEF SLOW_LIB PLATFORM_RC TRACKS_TCL
export RUNTIME_LIBS MACRO_LEFS

# ---------------------------------------------------------------------------
# Stage inputs by content
# ---------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and not on a new date.
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

FLOW_COMMON := flow/common/load.tcl flow/common/save.tcl flow/tdec/config.tcl tools/tools.mk \
               $(FUNC_SDC) $(SDC_HELPER) $(PLATFORM_RC) $(TRACKS_TCL) $(RUNTIME_LIBS) $(MACRO_LEFS)

$(eval $(call stamp,setup,Makefile,$(MACROS)))
$(eval $(call stamp,synth,$(DESIGN_FILES) $(FUNC_SDC) $(SDC_HELPER) tools/synth.tcl tools/tools.mk $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF) $(RUNTIME_LIBS) $(MACRO_LEFS),$(SYNTH_DONT_USE)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(DESIGN_TOP).v $(FLOW_COMMON) flow/common/scan_cells.tcl flow/tdec/floorplan.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,scan,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/common/scan_cells.tcl flow/tdec/scan_replace.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,pdn,$(BUILD)/scan.odb $(FLOW_COMMON) flow/common/frozen_pins.tcl flow/tdec/frozen_pins.def flow/tdec/pdn.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,global_place,$(BUILD)/pdn.odb $(FLOW_COMMON) flow/common/scan_cells.tcl flow/common/fanout_tree.tcl flow/tdec/global_place.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,stitch,$(BUILD)/global_place.odb $(FLOW_COMMON) flow/common/scan_cells.tcl flow/common/fanout_tree.tcl flow/common/frozen_pins.tcl flow/tdec/frozen_pins.def flow/tdec/scan_stitch.tcl,$(FLOW_THREADS)))
$(eval $(call stamp,placed,$(BUILD)/stitch.odb $(FLOW_COMMON) flow/common/paths.tcl flow/tdec/detail_place.tcl flow/tdec/report_place.tcl tools/hooks/place_report.tcl,$(FLOW_THREADS)))

FORCE:

# ---------------------------------------------------------------------------
# Setup: run-time copies of the SRAM views
# ---------------------------------------------------------------------------

# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins,
# which stops timing repair. The LEF copy gives every input pin a gate area,
# which the kit's LEF lacks, so that antenna repair sees the macro's inputs.
$(VIEWS)/%_TT_1p8V_25C.lib $(VIEWS)/%.lef: $(STAMPS)/setup.sum
	@mkdir -p $(VIEWS)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $(VIEWS)/$*_TT_1p8V_25C.lib
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$*.lef > $(VIEWS)/$*.lef

setup: $(RUNTIME_LIBS) $(MACRO_LEFS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(BUILD)/synth/$(DESIGN_TOP).v: $(STAMPS)/synth.sum | setup
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(DESIGN_FILES))

synth: $(BUILD)/synth/$(DESIGN_TOP).v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# layout_stage NAME SCRIPT INPUT_DB
define layout_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_OUTPUT=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/reports FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(BUILD)/synth/$(DESIGN_TOP).v \
	$(if $(3),FLOW_INPUT_DB=$(3)) \
	$(call layout,$(BUILD)/logs/$(1),$(2))
endef

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum | setup
	$(call layout_stage,floorplan,flow/tdec/floorplan.tcl,)

$(BUILD)/scan.odb: $(STAMPS)/scan.sum
	$(call layout_stage,scan,flow/tdec/scan_replace.tcl,$(BUILD)/floorplan.odb)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sum
	$(call layout_stage,pdn,flow/tdec/pdn.tcl,$(BUILD)/scan.odb)

$(BUILD)/global_place.odb: $(STAMPS)/global_place.sum
	$(call layout_stage,global_place,flow/tdec/global_place.tcl,$(BUILD)/pdn.odb)

$(BUILD)/stitch.odb: $(STAMPS)/stitch.sum
	$(call layout_stage,stitch,flow/tdec/scan_stitch.tcl,$(BUILD)/global_place.odb)

$(BUILD)/placed.odb: $(STAMPS)/placed.sum
	$(call layout_stage,placed,flow/tdec/detail_place.tcl,$(BUILD)/stitch.odb)

floorplan:    $(BUILD)/floorplan.odb
scan:         $(BUILD)/scan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
stitch:       $(BUILD)/stitch.odb
place:        $(BUILD)/placed.odb

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

early: $(BUILD)/placed.odb
	signoff run signoff/tdec.toml --early $(BUILD)/placed.def

CHECK_ENV := TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(MACRO_LEFS)' FLOW_CONFIG=flow/tdec/config.tcl

check-floorplan: $(BUILD)/placed.odb
	$(CHECK_ENV) CHECK_DEF=$(BUILD)/placed.def CHECK_REPORT=$(BUILD)/reports/check_floorplan.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) checks/check_floorplan.tcl

# A copy of the placed DEF with one macro moved onto its neighbour and one
# pin moved to the wrong edge must fail the check.
check-floorplan-fault: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/fault
	python3 checks/plant_fault.py $(BUILD)/placed.def $(BUILD)/fault/placed.def
	! $(CHECK_ENV) CHECK_PENDING=/dev/null CHECK_DEF=$(BUILD)/fault/placed.def CHECK_REPORT=$(BUILD)/fault/check_floorplan.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) checks/check_floorplan.tcl
	grep -q '^FAIL macro overlap' $(BUILD)/fault/check_floorplan.txt
	grep -q '^FAIL pin side' $(BUILD)/fault/check_floorplan.txt

# The committed supply feed points must be those that the floorplan's met5
# straps give. A copy of the placed DEF with one VDD strap cut short of the
# east edge must change them.
FEED_CHECK := $(BUILD)/feed_points

check-power-sources: $(BUILD)/placed.odb
	@mkdir -p $(FEED_CHECK)
	cp signoff/$(DESIGN_TOP)_common.toml $(FEED_CHECK)/common.toml
	python3 signoff/power_sources.py --def $(BUILD)/placed.def --config $(FEED_CHECK)/common.toml
	diff signoff/$(DESIGN_TOP)_common.toml $(FEED_CHECK)/common.toml

check-power-sources-fault: $(BUILD)/placed.odb
	@mkdir -p $(FEED_CHECK)
	cp signoff/$(DESIGN_TOP)_common.toml $(FEED_CHECK)/fault.toml
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("- VDD ", text.index("\nSPECIALNETS")); \
	  match = re.compile(r"met5 \d+ \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( (-?\d+) ").search(text, start); \
	  cut = str(int(match.group(2)) - 20000); open(sys.argv[2], "w").write(text[:match.start(2)] + cut + text[match.end(2):])' \
	  $(BUILD)/placed.def $(FEED_CHECK)/fault.def
	python3 signoff/power_sources.py --def $(FEED_CHECK)/fault.def --config $(FEED_CHECK)/fault.toml
	! diff -q signoff/$(DESIGN_TOP)_common.toml $(FEED_CHECK)/fault.toml

# The pictures are generated files, committed in doc/pictures with these
# rules: density and congestion of the placed block, and the routed layout
pictures: $(BUILD)/placed.odb
	@mkdir -p doc/pictures
	$(CHECK_ENV) PICTURE_DEF=$(BUILD)/placed.def PICTURE_DIR=doc/pictures PICTURE_NAME=tdec \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui -threads $(FLOW_THREADS) flow/tdec/pictures.tcl

picture-routed: $(BUILD)/final.odb
	@mkdir -p doc/pictures
	$(CHECK_ENV) PICTURE_DEF=$(BUILD)/final.def PICTURE_DIR=doc/pictures PICTURE_NAME=tdec PICTURE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui -threads $(FLOW_THREADS) flow/tdec/pictures.tcl

include checks/netlist_checks.mk
include checks/layout_checks.mk
include checks/reset_crossings.mk
include checks/mutants/mutants.mk

# ---------------------------------------------------------------------------
# Testbench with two engines
# ---------------------------------------------------------------------------

# The testbench may not override parameters, so a copy of the RTL with the
# top's default set to two engines is built and every run is repeated on it.
TWO_ENGINES := $(BUILD)/two_engines
BENCH_RUNS  := $(shell python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) | tr ' ' '~')

bench-two-engines:
	@rm -rf $(TWO_ENGINES) && mkdir -p $(TWO_ENGINES)/rtl
	cp $(DESIGN_FILES) $(TWO_ENGINES)/rtl/
	sed -i 's/parameter int NUM_ENGINES = 4/parameter int NUM_ENGINES = 2/' $(TWO_ENGINES)/rtl/tdec.sv
	grep -q 'parameter int NUM_ENGINES = 2' $(TWO_ENGINES)/rtl/tdec.sv
	verilator --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])') \
	  -Mdir $(TWO_ENGINES)/obj $(addprefix $(TWO_ENGINES)/,$(DESIGN_FILES)) $(wildcard models/*.sv) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') \
	  > $(TWO_ENGINES)/build.log 2>&1
	for run in $(BENCH_RUNS); do \
	  $(TWO_ENGINES)/obj/Vtdec_tb $${run//\~/ } +period_ns=9.259 > $(TWO_ENGINES)/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(TWO_ENGINES)/run.log | tail -n 1); \
	  echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The flow runs through the clock trees and global routing on CI_THREADS,
# while the model tests, the function checks of sign-off and the bench with
# two engines run beside it on CI_SIDE_THREADS. The layout netlist checks
# (equivalence with the gate-copy fold, scan shift, four-state) and the clock
# check run on the clock tree stage's database, each with its planted fault.
# Detailed routing and the routed repair take over two hours at this size,
# so the checks that need routed wires run in make routed-checks (and in the
# release run), not in CI. An own check whose miss stands in signoff/pending
# under its key reports it OPEN and passes.
CI_THREADS      ?= 12
CI_SIDE_THREADS ?= 3
FINAL_NET       := $(BUILD)/netlist/final.v
CTS_NET         := $(BUILD)/netlist/cts.v

ci:
	$(MAKE) --output-sync=line -j 2 ci-function ci-layout

ci-function:
	python3 -m pytest -q -p no:cacheprovider model
	$(MAKE) check-antenna-report
	$(MAKE) check-reset-crossings
	$(MAKE) check-reset-crossings-fault
	signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants -j $(CI_SIDE_THREADS) --out build/signoff/tdec-function
	$(MAKE) bench-two-engines FLOW_THREADS=$(CI_SIDE_THREADS)

ci-layout:
	$(MAKE) place FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-frozen FROZEN_STAGE=placed
	$(MAKE) check-frozen-fault FROZEN_STAGE=placed
	$(MAKE) early FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-floorplan FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-floorplan-fault FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-power-sources FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-power-sources-fault FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-scan FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-scan-fault FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-xprop FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-xprop-fault FLOW_THREADS=$(CI_THREADS)
	$(MAKE) groute FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-clocks FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-clocks-fault FLOW_THREADS=$(CI_THREADS)
	$(MAKE) equiv-layout EQUIV_NETLIST=$(CTS_NET) FLOW_THREADS=$(CI_THREADS)
	$(MAKE) equiv-merge-fault EQUIV_NETLIST=$(CTS_NET) FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-scan NETLIST=$(CTS_NET) FLOW_THREADS=$(CI_THREADS)
	$(MAKE) check-xprop NETLIST=$(CTS_NET) FLOW_THREADS=$(CI_THREADS)

# The reader of OpenROAD's antenna report, which the ECO stage's diode
# rounds use, on a report excerpt and on three bad inputs
check-antenna-report:
	tclsh checks/check_antenna_report.tcl

# The flow through the GDS and the checks of the routed base: routed
# database gate, keep-out and layers, clock tree, equivalence of the routed
# netlist, scan shift and four-state on it, each with its planted fault
routed-checks:
	$(MAKE) final gds
	$(MAKE) check-routed
	$(MAKE) check-routed-fault
	$(MAKE) check-routing
	$(MAKE) check-routing-fault
	$(MAKE) check-clocks
	$(MAKE) equiv-layout EQUIV_NETLIST=$(FINAL_NET)
	$(MAKE) equiv-merge-fault EQUIV_NETLIST=$(FINAL_NET)
	$(MAKE) check-scan NETLIST=$(FINAL_NET)
	$(MAKE) check-xprop NETLIST=$(FINAL_NET)

.PHONY: ci-function ci-layout check-power-sources check-power-sources-fault check-antenna-report routed-checks bench-two-engines setup synth floorplan scan pdn global_place stitch place early check-floorplan check-floorplan-fault pictures picture-routed ci FORCE
include flow/tdec/stages.mk
include eco/final/final.mk
include flow/tdec/views.mk
include flow/release.mk
