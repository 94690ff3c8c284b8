# ===========================================================================
# mutants.mk : equivalence proofs of surviving mutants
# ===========================================================================

CHECK_BUILD  ?= $(BUILD)/checks
MUTANT_BUILD ?= $(CHECK_BUILD)/mutants
MUTATE       := python3 checks/mutants/mutate.py

# mutant_job NAME: the proof job of NAME with the paths of this checkout
define mutant_job
	@mkdir -p $(MUTANT_BUILD)/$(1)
	sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@BUILD@|$(abspath $(MUTANT_BUILD)/$(1))|g' \
	  checks/mutants/$(1).sby > $(MUTANT_BUILD)/$(1)/$(1).sby
endef

# mutant_run NAME TASK: one task of the job, which passes only on PASS
mutant_run = sby -f -d $(MUTANT_BUILD)/$(1)/$(2) $(MUTANT_BUILD)/$(1)/$(1).sby $(2)

# mutant_fails NAME TASK: the task must end in a counterexample, not in an
# error or an undecided induction
define mutant_fails
	! $(call mutant_run,$(1),$(2))
	grep -q '^FAIL' $(MUTANT_BUILD)/$(1)/$(2)/status
endef

# ---------------------------------------------------------------------------
# Output stream: issue stuck at 1 as the enable of read_last
# ---------------------------------------------------------------------------

OUTPUT_STREAM_PATTERN := 'if \(issue\) begin(\s+read_last <=)'

check-mutant-output-stream:
	$(call mutant_job,output_stream)
	$(MUTATE) rtl/tdec_output_stream.sv $(MUTANT_BUILD)/output_stream/mutant.sv \
	  --module tdec_output_stream_mutant --pattern $(OUTPUT_STREAM_PATTERN) --replacement 'if (1) begin\1'
	$(call mutant_run,output_stream,proof)

# A copy that marks word 126 as the last must fail
check-mutant-output-stream-fault:
	$(call mutant_job,output_stream)
	$(MUTATE) rtl/tdec_output_stream.sv $(MUTANT_BUILD)/output_stream/fault.sv \
	  --module tdec_output_stream_mutant --pattern "7'd127\);" --replacement "7'd126);"
	$(call mutant_fails,output_stream,fault)

# ---------------------------------------------------------------------------
# Inner SISO: slot[8] stuck at 0 in the forward slot decode
# ---------------------------------------------------------------------------

INNER_SISO_PATTERN := 'forward_slot     = running && !slot\[8\];'

check-mutant-inner-siso:
	$(call mutant_job,inner_siso)
	$(MUTATE) rtl/tdec_inner_siso.sv $(MUTANT_BUILD)/inner_siso/mutant.sv \
	  --module tdec_inner_siso_mutant --pattern $(INNER_SISO_PATTERN) --replacement 'forward_slot     = running && !0;'
	$(call mutant_run,inner_siso,proof)

# A copy that loads alpha two slots early must fail. A fault in the window
# buffer's write enable shows only at step 11, which took the bounded check
# 50 minutes.
check-mutant-inner-siso-fault:
	$(call mutant_job,inner_siso)
	$(MUTATE) rtl/tdec_inner_siso.sv $(MUTANT_BUILD)/inner_siso/fault.sv \
	  --module tdec_inner_siso_mutant --pattern 'alpha_load       = running && \(slot == ALPHA_LOAD_SLOT\);' \
	  --replacement 'alpha_load       = running && (slot == FIRST_SLOT);'
	$(call mutant_fails,inner_siso,fault)

check-mutants: check-mutant-output-stream check-mutant-inner-siso

check-mutants-fault: check-mutant-output-stream-fault check-mutant-inner-siso-fault

.PHONY: check-mutants check-mutants-fault check-mutant-output-stream check-mutant-output-stream-fault \
        check-mutant-inner-siso check-mutant-inner-siso-fault
