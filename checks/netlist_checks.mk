# ===========================================================================
# netlist_checks.mk : scan shift and reset checks on a netlist
# ===========================================================================

NETLIST      ?= $(BUILD)/netlist/placed.v
SCAN_REPORT  ?= $(BUILD)/reports/scan_chains.txt
CHECK_BUILD  ?= $(BUILD)/checks
DESIGN_JSON  ?= designs/tdec.json

SCAN_BUILD   := $(CHECK_BUILD)/scan
XPROP_BUILD  := $(CHECK_BUILD)/xprop
FILE_LIST    := python3 checks/scan/file_list.py

# ---------------------------------------------------------------------------
# Netlist of a layout stage
# ---------------------------------------------------------------------------

$(BUILD)/netlist/%.v: $(BUILD)/%.odb
	@mkdir -p $(BUILD)/netlist $(BUILD)/logs
	NETLIST_DB=$< NETLIST_OUT=$@ $(call layout,$(BUILD)/logs/netlist_$*,checks/scan/write_netlist.tcl)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# scan_inputs FOLDER NETLIST: chain table and file list
define scan_inputs
	@mkdir -p $(1)
	python3 checks/scan/chain_table.py --report $(SCAN_REPORT) --netlist $(2) --output $(1)/chains.mem
	$(FILE_LIST) --netlist $(2) --testbench checks/scan/tdec_scan_tb.sv \
	  --plusarg chain_table=$(abspath $(1)/chains.mem) --output $(1)/scan.f
endef

# scan_run FOLDER: the simulation, with its failures and tables echoed
scan_run = ( $(call simulate,$(1)/scan.f,tdec_scan_tb,$(1)/scan.log); status=$$?; \
             grep -E '^(FAIL|SCAN|Chain|Pattern|ERROR| *[0-9]+ )' $(1)/scan.log; exit $$status )

check-scan: $(NETLIST) $(SCAN_REPORT)
	$(call scan_inputs,$(SCAN_BUILD),$(NETLIST))
	$(call scan_run,$(SCAN_BUILD))
	grep -q '^SCAN PASS' $(SCAN_BUILD)/scan.log

# A copy with chain 5 one flip-flop short and chain 20 cut must fail
check-scan-fault: $(NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_BUILD)/fault
	python3 checks/scan/plant_chain_fault.py $(NETLIST) $(SCAN_BUILD)/fault/tdec.v
	$(call scan_inputs,$(SCAN_BUILD)/fault,$(SCAN_BUILD)/fault/tdec.v)
	! $(call scan_run,$(SCAN_BUILD)/fault)
	grep -q '^FAIL chain 5 length' $(SCAN_BUILD)/fault/scan.log
	grep -q '^FAIL chain 20 marker never reached' $(SCAN_BUILD)/fault/scan.log

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# xprop_inputs FOLDER SOURCE: file list, where SOURCE is --rtl or
# --netlist FILE
define xprop_inputs
	@mkdir -p $(1)
	$(FILE_LIST) $(2) --design $(DESIGN_JSON) --testbench checks/xprop/tdec_xprop_tb.sv --output $(1)/xprop.f
endef

# xprop_run FOLDER: the simulation, with its failures and table echoed
xprop_run = ( $(call simulate,$(1)/xprop.f,tdec_xprop_tb,$(1)/xprop.log); status=$$?; \
              grep -E '^(FAIL|XPROP|scan_out|ERROR| +Checks| +[0-9]+ )' $(1)/xprop.log; exit $$status )

check-xprop-rtl:
	$(call xprop_inputs,$(XPROP_BUILD)/rtl,--rtl)
	$(call xprop_run,$(XPROP_BUILD)/rtl)
	grep -q '^XPROP PASS' $(XPROP_BUILD)/rtl/xprop.log

check-xprop: check-xprop-rtl $(NETLIST)
	$(call xprop_inputs,$(XPROP_BUILD)/netlist,--netlist $(NETLIST))
	$(call xprop_run,$(XPROP_BUILD)/netlist)
	grep -q '^XPROP PASS' $(XPROP_BUILD)/netlist/xprop.log

# A copy with the reset of dec_valid's flip-flop tied off must fail
check-xprop-fault: $(NETLIST)
	@mkdir -p $(XPROP_BUILD)/fault
	python3 checks/xprop/plant_reset_fault.py $(NETLIST) $(XPROP_BUILD)/fault/tdec.v
	$(call xprop_inputs,$(XPROP_BUILD)/fault,--netlist $(XPROP_BUILD)/fault/tdec.v)
	! $(call xprop_run,$(XPROP_BUILD)/fault)
	grep -q '^FAIL dec_valid unknown' $(XPROP_BUILD)/fault/xprop.log

.PHONY: check-scan check-scan-fault check-xprop check-xprop-rtl check-xprop-fault
