# ===========================================================================
# release.mk : both revisions to GDS with sign-off and own checks
# ===========================================================================

RELEASE         := build/release
RELEASE_SUMMARY := python3 checks/release_summary.py
BASE_SIGNOFF    := build/signoff/$(DESIGN_TOP)
FINAL_SIGNOFF   := build/signoff/$(DESIGN_TOP)_final

RELEASE_CHECKS  := check-frozen check-frozen-fault \
                   check-routed check-routed-fault check-routing check-routing-fault \
                   check-clocks check-clocks-fault check-floorplan check-floorplan-fault \
                   equiv-layout equiv-layout-fault equiv-merge-fault \
                   check-scan check-scan-fault check-xprop check-xprop-fault

RELEASE_STEPS   := base-layout base-sources base-signoff $(addprefix base-,$(RELEASE_CHECKS)) \
                   final-layout final-sources final-signoff final-lock compare-def compare-def-fault \
                   $(addprefix final-,$(RELEASE_CHECKS))

ifneq ($(BUILD),$(FINAL_BUILD))

# ---------------------------------------------------------------------------
# Release run
# ---------------------------------------------------------------------------

# The steps call make through this name and never through $(MAKE) itself,
# so make -n prints the sequence without starting any step
RELEASE_MAKE := $(MAKE) --no-print-directory FLOW_THREADS=$(FLOW_THREADS)
ROUTED_NET    = NETLIST=$(1)/netlist/final.v EQUIV_NETLIST=$(1)/netlist/final.v

# release_step NAME COMMAND: one step, whose log and exit status are kept
# and which never stops the run
define release_step
( $(2) ) > $(RELEASE)/$(1).log 2>&1; echo $$? > $(RELEASE)/$(1).status; echo "$(1) exit $$(cat $(RELEASE)/$(1).status)"

endef

# The two sign-off runs need about 30 GB each, so they run one after the
# other like every other step. The whole run from the copy's root finds no
# locked files beside it and leaves its lock check N/A, so the lock check of
# the final revision runs again from here, as in final-function.
signoff:
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	$(call release_step,checkout,git rev-parse HEAD && git status --porcelain)
# Base revision
	$(call release_step,base-layout,$(RELEASE_MAKE) final gds)
	$(call release_step,base-sources,$(RELEASE_MAKE) power-sources-base)
	$(call release_step,base-signoff,rm -f $(BASE_SIGNOFF)/report.json && signoff run signoff/$(DESIGN_TOP).toml -j $(FLOW_THREADS) --out $(BASE_SIGNOFF))
	$(foreach check,$(RELEASE_CHECKS),$(call release_step,base-$(check),$(RELEASE_MAKE) $(check)-base))
# Final revision
	$(call release_step,final-layout,$(RELEASE_MAKE) final-revision FINAL_STAGES='final gds')
	$(call release_step,final-sources,$(RELEASE_MAKE) power-sources-final)
	$(call release_step,final-signoff,rm -f $(BUILD_FINAL)/$(FINAL_SIGNOFF)/report.json && cd $(BUILD_FINAL) && signoff run signoff/$(DESIGN_TOP)_final.toml -j $(FLOW_THREADS) --out $(FINAL_SIGNOFF))
	$(call release_step,final-lock,signoff run signoff/$(DESIGN_TOP)_final.toml --only lock --out $(FINAL_SIGNOFF)-lock)
	$(call release_step,compare-def,$(RELEASE_MAKE) compare-def)
	$(call release_step,compare-def-fault,$(RELEASE_MAKE) compare-def-fault)
	$(foreach check,$(RELEASE_CHECKS),$(call release_step,final-$(check),$(RELEASE_MAKE) $(check)-final))
# Summary
	$(RELEASE_SUMMARY) --folder $(RELEASE) --signoff base-signoff=$(BASE_SIGNOFF)/report.json \
	  --signoff final-signoff=$(BUILD_FINAL)/$(FINAL_SIGNOFF)/report.json $(RELEASE_STEPS)

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------

# The chip feeds each met5 strap at its ends alone, so each sign-off run
# takes its supply sources from the final DEF of its own revision
power-sources-base:
	python3 signoff/power_sources.py --def $(BUILD)/final.def --config signoff/$(DESIGN_TOP)_common.toml

power-sources-final:
	python3 signoff/power_sources.py --def $(FINAL_BUILD)/final.def --config $(BUILD_FINAL)/signoff/$(DESIGN_TOP)_common.toml

# ---------------------------------------------------------------------------
# Own checks of each revision
# ---------------------------------------------------------------------------

# The checks take the stages as built, as the final revision's views do.
# A stage that failed is then not run again by every check, and the base's
# floorplan rule never runs on the final build. The clock check reads the
# delivered tree, with the ECO stage's changes, from the final DEF.
$(addsuffix -base,$(RELEASE_CHECKS)): %-base:
	@test -s $(BUILD)/final.odb || { echo "$(BUILD) holds no routed database: run make final first"; exit 1; }
	$(MAKE) --no-print-directory $(call as_built,$(BUILD)) $(call ROUTED_NET,$(BUILD)) CLOCK_DB=$(BUILD)/final $*

$(addsuffix -final,$(RELEASE_CHECKS)): %-final:
	@test -s $(FINAL_BUILD)/final.odb || { echo "$(FINAL_BUILD) holds no routed database: run make final-revision first"; exit 1; }
	$(FINAL_MAKE) $(call as_built,$(FINAL_BUILD)) $(call ROUTED_NET,$(FINAL_BUILD)) CLOCK_DB=$(FINAL_BUILD)/final $*

.PHONY: signoff power-sources-base power-sources-final $(addsuffix -base,$(RELEASE_CHECKS)) $(addsuffix -final,$(RELEASE_CHECKS))

endif

# ---------------------------------------------------------------------------
# Check of the summary
# ---------------------------------------------------------------------------

RELEASE_FIXTURE ?= checks/release_summary_fixture.json
RELEASE_TEST    := build/release_test
FIXTURE_STEPS   := base-layout base-signoff base-check-routed final-signoff

# Each case of the fixture is the common files with some replaced or
# removed, and gives the summary's exit status and a line it must hold.
define unpack_fixture
import json, pathlib, sys
fixture = json.load(open(sys.argv[1]))
for name, case in fixture["cases"].items():
    folder = pathlib.Path(sys.argv[2], name)
    folder.mkdir(parents=True)
    for path, content in {**fixture["files"], **case.get("replace", {})}.items():
        if path not in case.get("remove", []):
            (folder / path).write_text(content if isinstance(content, str) else json.dumps(content, indent=1))
    (folder / "expected").write_text(f"{case['exit']}\n{case['line']}\n")
endef

check-release-summary: export UNPACK_FIXTURE = $(unpack_fixture)
check-release-summary:
	rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)
	python3 -c "$$UNPACK_FIXTURE" $(RELEASE_FIXTURE) $(RELEASE_TEST)
	failed=0; \
	for folder in $(RELEASE_TEST)/*/; do \
	  $(RELEASE_SUMMARY) --folder $$folder --signoff base-signoff=$${folder}base_report.json \
	    --signoff final-signoff=$${folder}final_report.json $(FIXTURE_STEPS) > $${folder}stdout.txt 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $$(sed -n 1p $${folder}expected) ] && grep -Eq "$$(sed -n 2p $${folder}expected)" $${folder}summary.txt; then \
	    echo "PASS $$(basename $$folder): exit $$status"; \
	  else \
	    echo "FAIL $$(basename $$folder): exit $$status, expected $$(sed -n 1p $${folder}expected) and /$$(sed -n 2p $${folder}expected)/"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: check-release-summary
