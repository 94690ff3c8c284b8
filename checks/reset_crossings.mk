# ===========================================================================
# reset_crossings.mk : reset-domain crossings of the RTL
# ===========================================================================

CHECK_BUILD  ?= $(BUILD)/checks
DESIGN_JSON  ?= designs/tdec.json
RDC_BUILD    ?= $(CHECK_BUILD)/reset_crossings
RDC_THREADS  ?= 1
RDC_MODELS   ?= $(sort $(wildcard models/*.sv))

RDC_TOP      := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RDC_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RDC_SYNCHRONIZERS := tdec_sync tdec_reset_sync tdec_link_reset

# rdc_elaborate ROOT FOLDER: flat netlist of the RTL below ROOT, with the
# macro and clock-gate models, before any optimization
define rdc_elaborate
	@mkdir -p $(2)
	test -n "$(RDC_TOP)" -a -n "$(RDC_FILES)"
	cd $(1) && yosys -q -l $(abspath $(2))/elaborate.log \
	  -p 'read_slang --threads $(RDC_THREADS) --top $(RDC_TOP) $(RDC_FILES) $(RDC_MODELS); proc; memory_collect; write_json $(abspath $(2))/netlist.json'
endef

# rdc_run ROOT FOLDER: the check in the functional mode, its report kept and
# echoed, with the check's exit status
rdc_run = python3 checks/reset_crossings/reset_crossings.py --netlist $(2)/netlist.json \
            --design $(DESIGN_JSON) --root $(1) $(addprefix --synchronizer ,$(RDC_SYNCHRONIZERS)) \
            --tie scan_mode=0 --tie scan_en=0 > $(2)/report.txt; status=$$?; cat $(2)/report.txt

# ---------------------------------------------------------------------------
# RTL of this checkout
# ---------------------------------------------------------------------------

check-reset-crossings:
	$(call rdc_elaborate,.,$(RDC_BUILD)/rtl)
	$(call rdc_run,.,$(RDC_BUILD)/rtl); exit $$status

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# A copy whose frame count takes the core's event unsynchronized, and whose
# crossings commit one stage after the capture, must fail on exactly these
# five registers
check-reset-crossings-fault:
	@mkdir -p $(RDC_BUILD)/fault
	python3 checks/reset_crossings/plant_reset_fault.py --output $(RDC_BUILD)/fault/copy $(RDC_FILES) $(RDC_MODELS)
	$(call rdc_elaborate,$(RDC_BUILD)/fault/copy,$(RDC_BUILD)/fault)
	$(call rdc_run,$(RDC_BUILD)/fault/copy,$(RDC_BUILD)/fault); test $$status -eq 1
	grep -q '^FAIL u_frame_control.stat_frame_count: core_rst_n ' $(RDC_BUILD)/fault/report.txt
	grep -q '^FAIL u_register_block.u_control_crossing.receive_value: hresetn ' $(RDC_BUILD)/fault/report.txt
	grep -q '^FAIL u_front_end.sym_ready: hresetn ' $(RDC_BUILD)/fault/report.txt
	grep -q '^FAIL u_register_block.u_status_crossing.receive_value: core_rst_n ' $(RDC_BUILD)/fault/report.txt
	grep -q '^FAIL u_register_block.irq_status: core_rst_n ' $(RDC_BUILD)/fault/report.txt
	grep -q '^RESET CROSSINGS FAIL: 5 registers$$' $(RDC_BUILD)/fault/report.txt

.PHONY: check-reset-crossings check-reset-crossings-fault
