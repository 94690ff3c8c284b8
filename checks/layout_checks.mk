# ===========================================================================
# layout_checks.mk : clock tree and routing checks of the layout
# ===========================================================================

CLOCK_DB ?= $(BUILD)/cts
ROUTE_DB ?= $(BUILD)/final

CLOCK_CHECK := openroad -exit -no_splash -threads $(FLOW_THREADS) checks/check_clocks.tcl
ROUTE_CHECK := openroad -exit -no_splash -threads $(FLOW_THREADS) checks/check_routing.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

check-clocks: $(CLOCK_DB).odb | setup
	@mkdir -p $(BUILD)/reports
	$(CHECK_ENV) CHECK_DEF=$(CLOCK_DB).def CHECK_SDC=$(FUNC_SDC) CHECK_REPORT=$(BUILD)/reports/check_clocks.txt \
	  $(CLOCK_CHECK)

# A copy with one register clocked through a delay cell must fail, with that
# register named as the latest sink
check-clocks-fault: $(CLOCK_DB).odb | setup
	@mkdir -p $(BUILD)/fault
	python3 checks/plant_clock_fault.py $(CLOCK_DB).def $(BUILD)/fault/cts.def > $(BUILD)/fault/clock_sink.txt
	! $(CHECK_ENV) CHECK_PENDING=/dev/null CHECK_DEF=$(BUILD)/fault/cts.def CHECK_SDC=$(FUNC_SDC) CHECK_REPORT=$(BUILD)/fault/check_clocks.txt \
	  $(CLOCK_CHECK)
	grep '^FAIL core_clk skew' $(BUILD)/fault/check_clocks.txt | grep -F "latest $$(cat $(BUILD)/fault/clock_sink.txt)/CLK" > /dev/null

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

check-routing: $(ROUTE_DB).odb | setup
	@mkdir -p $(BUILD)/reports
	$(CHECK_ENV) CHECK_DEF=$(ROUTE_DB).def CHECK_REPORT=$(BUILD)/reports/check_routing.txt $(ROUTE_CHECK)

# A copy with a signal wire, a via, a supply stripe and a cell in the
# keep-out and a signal segment on met5 must fail on each
check-routing-fault: $(ROUTE_DB).odb | setup
	@mkdir -p $(BUILD)/fault
	python3 checks/plant_wiring_fault.py $(ROUTE_DB).def $(BUILD)/fault/routed.def > $(BUILD)/fault/wiring_planted.txt
	! $(CHECK_ENV) CHECK_DEF=$(BUILD)/fault/routed.def CHECK_REPORT=$(BUILD)/fault/check_routing.txt $(ROUTE_CHECK)
	grep '^FAIL keep-out cells' $(BUILD)/fault/check_routing.txt | grep -F "$$(sed -n 1p $(BUILD)/fault/wiring_planted.txt)" > /dev/null
	grep -q '^FAIL keep-out signal wires .*dec_valid:met2 dec_valid:via' $(BUILD)/fault/check_routing.txt
	grep '^FAIL keep-out special wires' $(BUILD)/fault/check_routing.txt | grep -F "$$(sed -n 2p $(BUILD)/fault/wiring_planted.txt):met4" > /dev/null
	grep -q '^FAIL signal layers .*sym_valid:met5' $(BUILD)/fault/check_routing.txt

.PHONY: check-clocks check-clocks-fault check-routing check-routing-fault
