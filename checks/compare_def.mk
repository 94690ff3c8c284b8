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
