# equivalence: eqcheck proves the netlist that laypnr writes from EQUIV_DB equal to the RTL
EQUIV_EXE := eqcheck
EQUIV_DB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_PLACED_NETLIST ?= $(FLOW_BUILD)/$(DESIGN_NAME)_gpl.v
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL_S ?= 1800

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its working folder,
# so every path it reads is resolved first and its inputs lie in in/ below the folder it runs in
# $(call equiv_prove,DB,FOLDER,PLACED_NETLIST)
define equiv_prove
	@test -f $(1) || { echo "$(1) is missing"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "$(SYNTH_DIR)/stages is missing"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in $(dir $(3))
	@folder=$$(realpath $(2)) && libs="$$(realpath $(SLOW_CELL_LIBS) $(MACRO_LIBS))" && \
	EQ_THREADS=$(THREADS) EQ_LIBS="$$libs" DESIGN_NAME=$(DESIGN_NAME) LUMA_BINS=$(LUMA_BINS) \
	EQ_SOURCES="$(abspath $(RTL_SOURCES))" EQ_REF=$$folder/in/ref.v \
		$(SYNTH_EXE) tools/eqcheck_ref.tcl > $(2)/ref.log 2>&1 || { tail $(2)/ref.log; exit 1; }
	@folder=$$(realpath $(2)) && EQ_DB=$(1) EQ_PLACED_NETLIST=$(abspath $(3)) EQ_NETLIST=$$folder/in/net.v \
		$(PNR_COMMAND) tools/eqcheck_netlist.tcl > $(2)/netlist.log 2>&1 || { tail $(2)/netlist.log; exit 1; }
	@libs="$$(realpath $(SLOW_CELL_LIBS) $(MACRO_LIBS) | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')" && \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$$libs|" -e "s|@HINTS@|$$(realpath $(SYNTH_DIR)/stages)|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/eqcheck_job.yaml > $(2)/job.yaml
	@cd $$(realpath $(2)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@if grep -q "Verdict: " $(2)/run.log; then grep -o "Verdict: .*" $(2)/run.log | cut -c1-300; else echo "no verdict in $(2)/run.log"; fi
endef

.PHONY: equiv equiv-test

equiv:
	$(call equiv_prove,$(EQUIV_DB),$(EQUIV_DIR),$(EQUIV_PLACED_NETLIST))
	@test "$$(cat $(EQUIV_DIR)/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT" $(EQUIV_DIR)/run.log \
		|| { echo "equivalence not proved, exit $$(cat $(EQUIV_DIR)/exit_code)"; tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@echo "$(EQUIV_PLACED_NETLIST) equals the RTL"

# the check must find a difference (exit 1) in a copy whose pix_out_y[0] and pix_out_y[1] are swapped
equiv-test:
	@test -f $(EQUIV_DB) || { echo "$(EQUIV_DB) is missing"; exit 1; }
	@mkdir -p $(EQUIV_DIR)-test
	@FAULT_IN=$(EQUIV_DB) FAULT_OUT=$(EQUIV_DIR)-test/swapped.odb $(PNR_COMMAND) tests/cases/equiv_swapped_outputs.tcl \
		> $(EQUIV_DIR)-test/fault.log 2>&1 || { tail $(EQUIV_DIR)-test/fault.log; exit 1; }
	@grep "now on" $(EQUIV_DIR)-test/fault.log
	$(call equiv_prove,$(EQUIV_DIR)-test/swapped.odb,$(EQUIV_DIR)-test/run,$(EQUIV_DIR)-test/swapped.v)
	@test "$$(cat $(EQUIV_DIR)-test/run/exit_code)" = 1 \
		|| { echo "tests/cases/equiv_swapped_outputs.tcl: exit $$(cat $(EQUIV_DIR)-test/run/exit_code), but it must be 1"; exit 1; }
	@echo "tests/cases/equiv_swapped_outputs.tcl: not equivalent, as it must be"
