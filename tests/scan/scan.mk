include tools/scan.mk

SCAN_BUILD := $(BUILD)/scan
SCAN_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
SCAN_CHAINS ?= $(RESULTS)/scan_chains.json
SCAN_NETLIST := $(SCAN_BUILD)/natal_cnr_$(basename $(notdir $(SCAN_DB))).v
SCAN_FAULT_CHAIN ?= 5
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
RESET_RTL ?= $(RTL_SOURCES)

# $(call shift_bench,NETLIST,FOLDER)
define shift_bench
	@mkdir -p $(2)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_chains.py bench --chains $(SCAN_CHAINS) --out $(2)/scan_chains.svh
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_chains.py cells --netlist $(1) --out $(2)/cells.v
	$(call simulate,scan_shift_tb,$(2)/cells.f,$(MACRO_MODELS) $(1) tests/scan/scan_shift_tb.sv,$(2),$(2)/shift.log)
endef

# $(call reset_bench,SOURCES,NETLIST,FOLDER)
define reset_bench
	@mkdir -p $(3)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_chains.py cells $(addprefix --netlist ,$(2)) --out $(3)/cells.v
	$(call simulate,reset_tb,$(3)/cells.f,$(MACRO_MODELS) $(1) tests/scan/reset_tb.sv,$(3),$(3)/reset.log)
endef

.PHONY: scan-check scan-sim scan-sim-fault reset-sim reset-sim-netlist reset-sim-fault scan-tests

scan-tests: scan-check scan-sim scan-sim-fault reset-sim reset-sim-fault

$(SCAN_NETLIST): $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)
	DB=$(SCAN_DB) NETLIST=$@ $(PNR_COMMAND) tests/scan/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1 \
		|| { tail $(SCAN_BUILD)/write_netlist.log; exit 1; }

scan-check: $(SCAN_NETLIST)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_chains.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		$(addprefix --model ,$(MACRO_MODELS))

scan-sim: $(SCAN_NETLIST)
	$(call shift_bench,$(SCAN_NETLIST),$(SCAN_BUILD)/shift) || { tail -20 $(SCAN_BUILD)/shift/shift.log; exit 1; }
	@grep -E "^(chain|shift:)" $(SCAN_BUILD)/shift/shift.log

# both checks must fail on a netlist copy with one flop bypassed
scan-sim-fault: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)/fault
	$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/fault/natal_cnr_broken.v $(SCAN_FAULT_CHAIN)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_chains.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_BUILD)/fault/natal_cnr_broken.v \
		$(addprefix --model ,$(MACRO_MODELS)) > $(SCAN_BUILD)/fault/check.log 2>&1; \
		if grep -q "^scan chain check: FAIL" $(SCAN_BUILD)/fault/check.log; then \
			echo "chain check on the broken copy:"; grep -m 3 "^FAIL" $(SCAN_BUILD)/fault/check.log; \
		else echo "chain check did not fail on the broken copy"; exit 1; fi
	-$(call shift_bench,$(SCAN_BUILD)/fault/natal_cnr_broken.v,$(SCAN_BUILD)/fault)
	@if grep -qE "^shift: [0-9]+ passed, [1-9][0-9]* failed" $(SCAN_BUILD)/fault/shift.log; then \
		echo "shift bench on the broken copy:"; grep -E "^chain.*FAIL" $(SCAN_BUILD)/fault/shift.log; \
	else echo "shift bench did not fail on the broken copy"; tail $(SCAN_BUILD)/fault/shift.log; exit 1; fi

reset-sim:
	$(call reset_bench,$(RESET_RTL),,$(SCAN_BUILD)/reset) || { tail -20 $(SCAN_BUILD)/reset/reset.log; exit 1; }
	@grep -E "samples|^reset:" $(SCAN_BUILD)/reset/reset.log

reset-sim-netlist: $(NETLIST)
	$(call reset_bench,$(NETLIST),$(NETLIST),$(SCAN_BUILD)/reset_netlist) \
		|| { tail -20 $(SCAN_BUILD)/reset_netlist/reset.log; exit 1; }
	@grep -E "samples|^reset:" $(SCAN_BUILD)/reset_netlist/reset.log

# the bench must fail on an RTL copy whose pixel reset is cut
reset-sim-fault:
	@rm -rf $(SCAN_BUILD)/reset_fault
	$(PYTHON) tests/scan/drop_reset.py $(SCAN_BUILD)/reset_fault/rtl $(RESET_RTL)
	-$(call reset_bench,$(addprefix $(SCAN_BUILD)/reset_fault/rtl/,$(notdir $(RESET_RTL))),,$(SCAN_BUILD)/reset_fault)
	@if grep -qE "^reset: [0-9]+ passed, [1-9][0-9]* failed" $(SCAN_BUILD)/reset_fault/reset.log; then \
		echo "reset bench on the cut copy:"; grep "FAIL$$" $(SCAN_BUILD)/reset_fault/reset.log; \
	else echo "reset bench did not fail on the cut copy"; tail $(SCAN_BUILD)/reset_fault/reset.log; exit 1; fi
