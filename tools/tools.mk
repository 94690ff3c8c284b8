# ===========================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_THREADS ?= 8

# synthesize OUT_DIR SDC FILES
define synthesize
	DESIGN_TOP='$(DESIGN_TOP)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SLOW_LIB='$(SLOW_LIB)' MACRO_LIBS='$(RUNTIME_LIBS)' \
	TECH_LEF='$(TECH_LEF)' CELL_LEF='$(CELL_LEF)' MACRO_LEFS='$(MACRO_LEFS)' \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' SIGNOFF_SDC_DIR=/opt/signoff \
	gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Layout scripts use OpenROAD's commands and run on the layout tool, which
# writes a database of its own schema. DEF files carry a stage elsewhere.
# Hooks in tools/hooks hold the commands that only the layout tool has.
layout = FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(1).log $(2)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_SEED    ?= 1
SIM_THREADS ?= 4

# simulate FILE_LIST TOP LOG: one four-state run of a testbench
simulate = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(3) 2>&1

SIM_ARGS ?= +test=registers

# One run of the testbench in four states, with the RTL, the macro models
# and the bench files of the design description
sim:
	@mkdir -p $(BUILD)/sim
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
	  $(DESIGN_JSON) $(wildcard models/*.sv) > $(BUILD)/sim/files.f
	poppy sim -f $(BUILD)/sim/files.f --top $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])') \
	  --timescale 1ns/1ps --seed $(SIM_SEED) $(SIM_ARGS) > $(BUILD)/sim/sim.log 2>&1
	tail -n 1 $(BUILD)/sim/sim.log

.PHONY: sim

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The RTL as a word-level reference for a netlist, with the macros and the
# kit's cells as boxes compared at their pins
define reference
	gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(foreach view,$(RUNTIME_LIBS),--lib $(view)) \
	  -o $(1) --findings $(1).findings $(3) $(2)
endef

# The checker refuses inputs behind a link or in its working folder, so the
# job runs in the real build folder with its inputs one level below.
EQUIV_DIR := $(BUILD)/equiv

equiv: $(BUILD)/synth/$(DESIGN_TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call reference,$(EQUIV_DIR)/in/ref.v,$(DESIGN_FILES))
	cp $(BUILD)/synth/$(DESIGN_TOP).v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN_TOP)" \
	  "verilog_design2_top: $(DESIGN_TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(abspath $(RUNTIME_LIBS)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, hclk]" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1
	tail -n 1 $(EQUIV_DIR)/eqcheck.log

comma := ,
space := $(subst ,, )

.PHONY: equiv

# ---------------------------------------------------------------------------
# Equivalence of the layout netlist
# ---------------------------------------------------------------------------

EQUIV_NETLIST    ?= $(BUILD)/netlist/placed.v
EQUIV_WALL_S     ?= 1800
EQUIV_LAYOUT_DIR := $(BUILD)/equiv_layout
EQUIV_FAULT_DIR  := $(BUILD)/equiv_layout_fault
EQUIV_FAULT_SINK ?= --port 'dec_data['

PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* \
                  sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*

# scan_out stays compared: with scan_en held low the netlist's gate must give
# the RTL's constant low.
# layout_inputs FOLDER: reference, hints and job for a layout netlist
define layout_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call reference,$(1)/in/ref.v,$(DESIGN_FILES))
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN_TOP)" \
	  "verilog_design2_top: $(DESIGN_TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(abspath $(RUNTIME_LIBS)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" > $(1)/job.yaml
endef

# Taps and fill have no pins and the slow Liberty lacks the tap, so the copy
# leaves them out. The clock tree copies clock gates beside their registers,
# and the checker pairs no copy, so the copy folds each back into its
# original after tracing its inputs to the original's nets.
# layout_netlist OUTPUT [NETLIST]: copy of the layout netlist for the checker
layout_netlist = python3 tools/equiv_netlist.py $(or $(2),$(EQUIV_NETLIST)) $(1) --top $(DESIGN_TOP) \
                   --drop-cells $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
                   --merge-gate-copies 'sky130_fd_sc_hd__sdlclkp_*'

# equiv_run FOLDER: the checker on FOLDER/job.yaml, with its verdict echoed
equiv_run = ( ( cd "$$(realpath $(1))" && exec eqcheck --config job.yaml > eqcheck.log 2>&1 ); status=$$?; \
              grep -h 'Verdict:' $(1)/eqcheck.log; echo "eqcheck exit $$status"; exit $$status )

equiv-layout: $(EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN_TOP).v
	$(call layout_inputs,$(EQUIV_LAYOUT_DIR))
	$(call layout_netlist,$(EQUIV_LAYOUT_DIR)/in/net.v)
	$(call equiv_run,$(EQUIV_LAYOUT_DIR))
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_LAYOUT_DIR)/eqcheck.log

# A copy with one input of a datapath gate inverted must be found different.
# Exit 2 (no answer) fails this target as well as exit 0.
equiv-layout-fault: $(EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN_TOP).v
	$(call layout_inputs,$(EQUIV_FAULT_DIR))
	$(call layout_netlist,$(EQUIV_FAULT_DIR)/clean.v)
	python3 tools/plant_equiv_fault.py $(EQUIV_FAULT_DIR)/clean.v $(EQUIV_FAULT_DIR)/in/net.v $(EQUIV_FAULT_SINK)
	$(call equiv_run,$(EQUIV_FAULT_DIR)); [ $$? -eq 1 ]
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_FAULT_DIR)/eqcheck.log

# A clock gate copy whose enable comes from another net must be refused
equiv-merge-fault: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	python3 tools/plant_equiv_fault.py $(EQUIV_NETLIST) $(EQUIV_FAULT_DIR)/gate_copy.v --gate-copy
	! $(call layout_netlist,$(EQUIV_FAULT_DIR)/gate_copy_merged.v,$(EQUIV_FAULT_DIR)/gate_copy.v) > $(EQUIV_FAULT_DIR)/gate_copy.log 2>&1 \
	  || { cat $(EQUIV_FAULT_DIR)/gate_copy.log; exit 1; }
	grep -q 'pin GATE does not come from the net of' $(EQUIV_FAULT_DIR)/gate_copy.log

.PHONY: equiv-layout equiv-layout-fault equiv-merge-fault
