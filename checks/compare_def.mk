# ===========================================================================
# compare_def.mk : final revision's outline, pins and macros against the base
# ===========================================================================

COMPARE_STAGE  ?= final
COMPARE_BASE   ?= $(FINAL_BASE)/$(COMPARE_STAGE).def
COMPARE_FINAL  ?= $(FINAL_BUILD)/$(COMPARE_STAGE).def
COMPARE_REPORT := $(FINAL_BUILD)/reports/compare_def.txt
COMPARE_FAULT  := $(FINAL_BUILD)/fault/compare_def

COMPARE_DEF := python3 checks/compare_def.py $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef)

compare-def:
	@mkdir -p $(dir $(COMPARE_REPORT))
	$(COMPARE_DEF) $(COMPARE_BASE) $(COMPARE_FINAL) > $(COMPARE_REPORT); status=$$?; cat $(COMPARE_REPORT); exit $$status

# A copy of the base DEF with dec_valid's pin moved up by 10 um and the
# decoded-bit memory mirrored must fail against the base on both, and on
# nothing else
compare-def-fault:
	@mkdir -p $(COMPARE_FAULT)
	awk '/^PINS /        { pins = 1 } \
	     /^END PINS/     { pins = 0 } \
	     pins && $$1 == "-" { moved = ($$2 == "dec_valid") } \
	     moved && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 += 10000; moved = 0 } \
	     $$1 == "-" && $$2 == "u_dec_mem.u_sram" { $$(NF - 1) = ($$(NF - 1) == "N" ? "FN" : "N") } \
	     { print }' $(COMPARE_BASE) > $(COMPARE_FAULT)/planted.def
	! $(COMPARE_DEF) $(COMPARE_BASE) $(COMPARE_FAULT)/planted.def > $(COMPARE_FAULT)/compare_def.txt
	grep -q '^FAIL pin dec_valid: ' $(COMPARE_FAULT)/compare_def.txt
	grep -q '^FAIL macro u_dec_mem.u_sram: ' $(COMPARE_FAULT)/compare_def.txt
	grep -q '^FAIL compare-def: 2 differences$$' $(COMPARE_FAULT)/compare_def.txt

.PHONY: compare-def compare-def-fault

# ---------------------------------------------------------------------------
# Frozen outline, pins and SRAM places
# ---------------------------------------------------------------------------

# The requirements fix the outline, the pin positions and the SRAM places at
# RTL freeze. flow/tdec/frozen_pins.def holds them, the base's grid stage
# places its pins from it, and every layout of either revision must match
# it: CI checks the placed base, the release run both delivered layouts.
FROZEN_DEF    := flow/tdec/frozen_pins.def
FROZEN_STAGE  ?= final
FROZEN_REPORT  = $(BUILD)/reports/check_frozen_$(FROZEN_STAGE).txt
FROZEN_FAULT   = $(BUILD)/fault/check_frozen_$(FROZEN_STAGE)

check-frozen:
	@mkdir -p $(dir $(FROZEN_REPORT))
	$(COMPARE_DEF) --labels frozen,layout $(FROZEN_DEF) $(BUILD)/$(FROZEN_STAGE).def > $(FROZEN_REPORT); status=$$?; cat $(FROZEN_REPORT); exit $$status

# A copy of the layout's DEF with core_clk's pin 10 um north and
# scan_in[0]'s 4.6 um east must fail on those two pins and nothing else
check-frozen-fault:
	@mkdir -p $(FROZEN_FAULT)
	awk '/^PINS /        { pins = 1 } \
	     /^END PINS/     { pins = 0 } \
	     pins && $$1 == "-" { moved = ($$2 == "core_clk" ? "y" : ($$2 == "scan_in[0]" ? "x" : "")) } \
	     moved != "" && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { if (moved == "y") $$5 += 10000; else $$4 += 4600; moved = "" } \
	     { print }' $(BUILD)/$(FROZEN_STAGE).def > $(FROZEN_FAULT)/planted.def
	! $(COMPARE_DEF) --labels frozen,layout $(FROZEN_DEF) $(FROZEN_FAULT)/planted.def > $(FROZEN_FAULT)/check_frozen.txt
	grep -q '^FAIL pin core_clk: ' $(FROZEN_FAULT)/check_frozen.txt
	grep -q '^FAIL pin scan_in\[0\]: ' $(FROZEN_FAULT)/check_frozen.txt
	grep -q '^FAIL compare-def: 2 differences$$' $(FROZEN_FAULT)/check_frozen.txt

# The frozen floorplan DEF is written by freeze_pins.py from the DEF of a
# delivered base layout, only when the pins are frozen anew:
# make frozen-pins FROZEN_SOURCE=<final DEF> FROZEN_NAME=<run>
frozen-pins:
	@test -n "$(FROZEN_SOURCE)" -a -n "$(FROZEN_NAME)" || { echo "give FROZEN_SOURCE and FROZEN_NAME"; exit 1; }
	python3 flow/tdec/freeze_pins.py --def $(FROZEN_SOURCE) --name "the base layout $(FROZEN_NAME)" \
	  $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) --output $(FROZEN_DEF)

.PHONY: check-frozen check-frozen-fault frozen-pins
