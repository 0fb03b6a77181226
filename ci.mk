CI_DB ?= $(RESULTS)/3_3_place_gp.odb
CI_CHECKS = $(BUILD)/ci_checks
CI_MODES = func:constraints/natal_cnr_func.sdc shift:constraints/natal_cnr_shift.sdc flow:$(FLOW_SDC)
SCAN_TARGETS := scan-check scan-sim scan-sim-fault reset-sim reset-sim-fault reset-sim-netlist

# $(call ci_check,NAME,SDC,DB) runs the four checks and leaves NAME.log and NAME.rpt
ci_check = CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_DB=$(3) CHECK_REPORT=$(CI_CHECKS)/$(1).rpt \
	CHECK_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" $(PNR_COMMAND) flow/ci_checks.tcl > $(CI_CHECKS)/$(1).log 2>&1

# $(call ci_expect,NAME,PATTERN) passes when the report of a bad input holds PATTERN
define ci_expect
	line=$$(grep -E -m 1 -e "$(2)" $(CI_CHECKS)/$(1).rpt) && echo "$(1):$$line" \
		|| { echo "$(1): nothing matches $(2)"; exit 1; }
endef

.PHONY: ci-checks ci-checks-test early-test $(addprefix ci-,$(SCAN_TARGETS))

ci-checks:
	@test -f $(CI_DB) || { echo "$(CI_DB) is missing"; exit 1; }
	@mkdir -p $(CI_CHECKS)
	@failed=0; \
	for entry in $(CI_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; \
		$(call ci_check,$$mode,$$sdc,$(CI_DB)); status=$$?; \
		sed -n '/^ci check/,$$p' $(CI_CHECKS)/$$mode.log; \
		passed=$$(grep -c "^ci check $$mode [a-z]*: PASS$$" $(CI_CHECKS)/$$mode.log); \
		if [ $$status -ne 0 ] || [ "$$passed" -ne 4 ]; then \
			echo "$$mode: $$passed of 4 checks passed, exit $$status; see $(CI_CHECKS)/$$mode.log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# each check must fail on its own bad input
ci-checks-test:
	@test -f $(CI_DB) || { echo "$(CI_DB) is missing"; exit 1; }
	@mkdir -p $(CI_CHECKS)
	@for fault in macro supply; do \
		FAULT_IN=$(CI_DB) FAULT_OUT=$(CI_CHECKS)/$${fault}_faults.odb $(PNR_COMMAND) tests/cases/ci_$${fault}_faults.tcl \
			> $(CI_CHECKS)/$${fault}_faults.fault.log 2>&1 || { tail $(CI_CHECKS)/$${fault}_faults.fault.log; exit 1; }; \
	done
	@for case in sdc_unmatched:tests/cases/ci_sdc_unmatched.sdc:$(CI_DB) \
		sdc_unconstrained:tests/cases/ci_sdc_unconstrained.sdc:$(CI_DB) \
		macro_faults:$(FLOW_SDC):$(CI_CHECKS)/macro_faults.odb \
		supply_faults:$(FLOW_SDC):$(CI_CHECKS)/supply_faults.odb; do \
		name=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; db=$${rest#*:}; \
		if $(call ci_check,$$name,$$sdc,$$db); then \
			echo "$$name: passed, but it must fail"; exit 1; \
		fi; \
		test -f $(CI_CHECKS)/$$name.rpt || { echo "$$name: no report"; tail $(CI_CHECKS)/$$name.log; exit 1; }; \
	done
	@$(call ci_expect,sdc_unmatched,pix_in_luma.* not found)
	@$(call ci_expect,sdc_unconstrained,ring_out_valid: no timing check)
	@$(call ci_expect,macro_faults,g_bank.*0.*overlaps .*g_bank.*1)
	@$(call ci_expect,macro_faults,g_bank.*3.*pin shapes off their tracks)
	@$(call ci_expect,macro_faults,g_bank.*7.*outside the core)
	@$(call ci_expect,macro_faults,g_slot.*0.*g_par.*0.*status PLACED)
	@$(call ci_expect,supply_faults,VSS: grid check failed)
	@$(call ci_expect,supply_faults,u_pix_rst_sync.sync_q.*/VDD: unconnected)

# the early sign-off run must fail on the placed design without its tap cells
early-test:
	@test -f $(CI_DB) || { echo "$(CI_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/early-test
	@FAULT_IN=$(CI_DB) FAULT_OUT=$(BUILD)/early-test/no_taps.def $(PNR_COMMAND) tests/cases/early_no_taps.tcl \
		> $(BUILD)/early-test/fault.log 2>&1 || { tail $(BUILD)/early-test/fault.log; exit 1; }
	@grep "^removed" $(BUILD)/early-test/fault.log
	@signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) -D build=$(BUILD) --early $(BUILD)/early-test/no_taps.def \
		--out $(BUILD)/early-test/signoff > $(BUILD)/early-test/signoff.log 2>&1; status=$$?; \
	grep -E "^(FAIL|ERROR) |^SIGNOFF " $(BUILD)/early-test/signoff.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  placement" $(BUILD)/early-test/signoff.log; then \
		echo "tests/cases/early_no_taps.tcl: the early run fails on placement, as it must"; \
	else \
		echo "tests/cases/early_no_taps.tcl: exit $$status without a placement failure"; exit 1; \
	fi

# the scan and reset benches; their own makefile is read here unless the Makefile already has it
$(addprefix ci-,$(SCAN_TARGETS)):
	@$(MAKE) --no-print-directory $(if $(SCAN_BUILD),,-f Makefile -f tests/scan/scan.mk) SCAN_DB=$(CI_DB) $(patsubst ci-%,%,$@)
