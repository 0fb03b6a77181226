DESIGN_NAME := natal_cnr
LUMA_BINS ?= 6
THREADS ?= 8
PYTHON ?= python3
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the ORFS flow folder)
endif
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# the RTL files and their order come from design.json
ifeq ($(origin RTL_SOURCES),undefined)
RTL_SOURCES := $(if $(wildcard design.json),$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
endif
FLOW_SDC := constraints/natal_cnr_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

BUILD := build
AGED_DIR := $(BUILD)/aged
FLOW_BUILD := $(BUILD)/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
STAMPS := $(FLOW_BUILD)/stamps
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
NETLIST := $(SYNTH_DIR)/netlist.v
FLOORPLAN_DEF := $(FLOW_BUILD)/$(DESIGN_NAME)_floorplan.def
GPL_DEF := $(FLOW_BUILD)/$(DESIGN_NAME)_gpl.def
PLACED_DEF := $(FLOW_BUILD)/$(DESIGN_NAME)_placed.def
PICTURE := $(FLOW_BUILD)/$(DESIGN_NAME)_placed.png
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds
ROUTED_PICTURE := $(FLOW_BUILD)/$(DESIGN_NAME)_routed.png

# libraries: setup and repair at the aged SS corner, hold at stock FF
VT_TAGS := R L SL
KIT_SS_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,$(VT_TAGS),\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
SLOW_CELL_LIBS := $(addprefix $(AGED_DIR)/,$(subst _SS_,_SS_aged_,$(notdir $(KIT_SS_LIBS))))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and the platform's own list is replaced by this one
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_LEAK_PRICE ?= 0.15
MAX_SLVT_SHARE := 0.32
CORE_UTILIZATION_TARGET := 0.54
CORE_ASPECT := 1.6

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(THREADS) \
	NATAL_NETLIST=$(abspath $(NETLIST)) NATAL_AGED_DIR=$(abspath $(AGED_DIR)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_TOOLS)

# each stage hashes only the part of flow/config.mk that comes before the next stage's heading
PLACE_CONFIG := $(STAMPS)/config-place.mk
CTS_CONFIG := $(STAMPS)/config-cts.mk
PLACE_FILES = $(PLACE_CONFIG) flow/pins.tcl tools/post_floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/post_pdn.tcl tools/place_repair.tcl \
	flow/post_global_place.tcl flow/high_fanout_trees.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/layer_rc.tcl flow/upper_layer_rc.tcl flow/write_def.tcl $(SDC_FILES)
CTS_FILES = $(CTS_CONFIG) flow/post_cts.tcl flow/layer_rc.tcl flow/stage_timing.tcl $(SDC_FILES)
ROUTE_FILES = flow/config.mk flow/layer_rc.tcl $(wildcard flow/*_route.tcl) $(SDC_FILES)

$(PLACE_CONFIG): flow/config.mk
	@mkdir -p $(STAMPS)
	@sed '/^# clock tree/,$$d' $< > $@

$(CTS_CONFIG): flow/config.mk
	@mkdir -p $(STAMPS)
	@sed '/^# routing/,$$d' $< > $@

# $(call stage,NAME,FILES,SETTINGS,TARGET,OUTPUT) runs TARGET only when the content of FILES or SETTINGS
# differs from the last run that finished, or OUTPUT is missing
define stage
	@mkdir -p $(STAMPS)
	@hash="$$(cat $(2) | sha256sum | cut -c1-64)$$(echo '$(3)' | sha256sum | cut -c1-16)"; \
	if [ -f "$(5)" ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory $(4) && echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# $(call extract_commit,COMMIT,PATHS,FOLDER) writes PATHS as they are in COMMIT into FOLDER, afresh, and
# marks it with FOLDER/.extracted. git archive keeps the commit's times, so a build of the copy is not
# remade by a new extraction.
extract_commit = rm -rf $(3) && mkdir -p $(3) && git archive $(1) $(2) | tar -x -C $(3) && touch $(3)/.extracted

# $(call expect_failure,CASE,LOG,PATTERN) shows the lines of LOG that match PATTERN and fails if there are
# none, so that a run on a bad input counts only when it failed for the reason that the case was made for
expect_failure = grep -E -e "$(3)" $(2) | sed "s|^|$(1): |" | grep . \
	|| { echo "$(1): no line of $(2) matches '$(3)'"; tail $(2); exit 1; }

.PHONY: all aged-libs aged-libs-test synth core-size floorplan place-gpl place ir early check-floorplan check-floorplan-test picture \
	do-synth do-floorplan do-place-gpl do-place clean-flow cts groute route eco final do-cts do-groute do-route do-eco do-final \
	check-clock-trunks check-clock-trunks-test check-vt-share check-vt-share-test quick-signoff layout-signoff routed-picture

all: place check-floorplan picture

aged-libs:
	@mkdir -p $(AGED_DIR)
	$(PYTHON) scripts/make_aged_libs.py --out $(AGED_DIR) --threads $(THREADS)

aged-libs-test:
	@mkdir -p $(FLOW_BUILD)/aged-test
	@if $(PYTHON) scripts/make_aged_libs.py --out $(FLOW_BUILD)/aged-test --force --lib tests/cases/aging_SS_unparsed.lib \
		> $(FLOW_BUILD)/aged-test/run.log 2>&1; then \
		echo "tests/cases/aging_SS_unparsed.lib: aged without an error, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/aging_SS_unparsed.lib,$(FLOW_BUILD)/aged-test/run.log,^ERROR: aging_SS_unparsed\.lib:[0-9]+ .*not a number); \
	fi

# Netlist freeze: synthesis reads the RTL of SYNTH_RTL_COMMIT, from which the layout was built. A later
# change of the RTL that keeps its logic is not synthesized again: make equiv proves the netlist equal to
# the RTL in rtl/. Only the files in SYNTH_RTL_CHANGED may differ from the frozen ones; a change of the
# logic moves SYNTH_RTL_COMMIT and lays the block out again.
SYNTH_RTL_COMMIT := 1bfe5bc
SYNTH_RTL_CHANGED :=
SYNTH_RTL_DIR := $(BUILD)/synth-rtl/$(SYNTH_RTL_COMMIT)
SYNTH_RTL_SOURCES := $(addprefix $(SYNTH_RTL_DIR)/,$(RTL_SOURCES))

$(SYNTH_RTL_DIR)/.extracted:
	@$(call extract_commit,$(SYNTH_RTL_COMMIT),rtl,$(SYNTH_RTL_DIR))

# $(call frozen_rtl_check,FOLDER) fails where a file of FOLDER outside SYNTH_RTL_CHANGED differs from the frozen RTL
frozen_rtl_check = for file in $(filter-out $(SYNTH_RTL_CHANGED),$(RTL_SOURCES)); do cmp -s $(1)/$$file $(SYNTH_RTL_DIR)/$$file \
	|| { echo "$$file differs from the frozen RTL of $(SYNTH_RTL_COMMIT): move SYNTH_RTL_COMMIT"; exit 1; }; done

synth: aged-libs $(SYNTH_RTL_DIR)/.extracted
	@$(call frozen_rtl_check,.)
	$(call stage,synth,$(SYNTH_RTL_SOURCES) $(SDC_FILES) tools/synth.tcl $(SLOW_CELL_LIBS),\
		$(LUMA_BINS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(MAX_SLVT_SHARE),do-synth,$(NETLIST))

do-synth:
	@test -n "$(SYNTH_RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	@for file in $(SYNTH_RTL_SOURCES); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(DESIGN_NAME), LUMA_BINS=$(LUMA_BINS), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# the freeze check must stop at a copy of the RTL with a line added to cnr_input
.PHONY: synth-freeze-test
synth-freeze-test: $(SYNTH_RTL_DIR)/.extracted
	@rm -rf $(BUILD)/synth-freeze-test && mkdir -p $(BUILD)/synth-freeze-test && cp -r rtl $(BUILD)/synth-freeze-test/
	@echo "// a line added" >> $(BUILD)/synth-freeze-test/rtl/cnr_input.sv
	@if ($(call frozen_rtl_check,$(BUILD)/synth-freeze-test)) > $(BUILD)/synth-freeze-test/run.log 2>&1; then \
		echo "the freeze check passed a changed cnr_input, but it must fail"; exit 1; \
	else \
		$(call expect_failure,rtl/cnr_input.sv with a line added,$(BUILD)/synth-freeze-test/run.log,^rtl/cnr_input.sv differs from the frozen RTL); \
	fi
	@$(call frozen_rtl_check,.)
	@echo "the RTL in rtl/ differs from the frozen RTL of $(SYNTH_RTL_COMMIT) only in: $(or $(SYNTH_RTL_CHANGED),no file)"

core-size: synth
	@FLOW_LEFS="$(TECH_LEFS) $(MACRO_LEFS)" NETLIST=$(NETLIST) DESIGN_NAME=$(DESIGN_NAME) \
	CORE_UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) CORE_ASPECT=$(CORE_ASPECT) \
	CORE_SIZE_REPORT=$(FLOW_BUILD)/core_size.txt $(PNR_COMMAND) flow/core_size.tcl > $(FLOW_BUILD)/core_size.log 2>&1 \
		|| { tail $(FLOW_BUILD)/core_size.log; exit 1; }
	@cat $(FLOW_BUILD)/core_size.txt

floorplan: synth $(PLACE_CONFIG)
	$(call stage,floorplan,$(NETLIST) $(PLACE_FILES) $(SLOW_CELL_LIBS),$(DONT_USE_CELLS),do-floorplan,$(FLOORPLAN_DEF))

do-floorplan:
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@DB=$(RESULTS)/2_floorplan.odb DEF=$(FLOORPLAN_DEF) $(PNR_COMMAND) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1

place-gpl: floorplan
	$(call stage,place-gpl,$(RESULTS)/2_floorplan.odb $(PLACE_FILES),$(DONT_USE_CELLS),do-place-gpl,$(GPL_DEF))

do-place-gpl:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@DB=$(RESULTS)/3_3_place_gp.odb DEF=$(GPL_DEF) $(PNR_COMMAND) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1

place: place-gpl
	$(call stage,place,$(RESULTS)/3_3_place_gp.odb $(PLACE_FILES) flow/report_timing.tcl,$(DONT_USE_CELLS),do-place,$(PLACED_DEF))

do-place:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@DB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) $(PNR_COMMAND) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1
	@echo "placed timing at SS_aged in $(FLOW_BUILD)/place_timing.rpt"
	@NATAL_SDC=$(abspath $(FLOW_SDC)) DB=$(RESULTS)/3_place.odb REPORT=$(FLOW_BUILD)/place_timing.rpt \
	SLOW_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" $(PNR_COMMAND) flow/report_timing.tcl \
		> $(FLOW_BUILD)/report_timing.log 2>&1 || { tail $(FLOW_BUILD)/report_timing.log; exit 1; }
	@grep -E "^(wns|tns|worst)" $(FLOW_BUILD)/place_timing.rpt

FAST_CELL_LIBS = $(foreach vt,$(VT_TAGS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_FF_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_FF_nldm_220122.lib.gz OA_$(vt)VT_FF_nldm_211120.lib.gz SEQ_$(vt)VT_FF_nldm_220123.lib \
	SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz))

# $(call stage_timing,DB,PARASITICS,REPORT[,SDC]) times a stage at both corners with propagated clocks,
# on estimated wires or on the final SPEF
stage_timing = NATAL_SDC=$(abspath $(if $(4),$(4),$(FLOW_SDC))) DB=$(1) PARASITICS=$(2) REPORT=$(3) \
	LAYER_RC=$(abspath flow/layer_rc.tcl) SPEF=$(abspath $(RESULTS)/6_final.spef) \
	SLOW_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	$(PNR_COMMAND) flow/stage_timing.tcl > $(basename $(3)).log 2>&1 || { tail $(basename $(3)).log; exit 1; }

cts: place $(CTS_CONFIG)
	$(call stage,cts,$(RESULTS)/3_place.odb $(CTS_FILES),$(DONT_USE_CELLS),do-cts,$(RESULTS)/4_cts.odb)

do-cts:
	$(ORFS) do-4_1_cts do-4_cts
	@$(call stage_timing,$(RESULTS)/4_cts.odb,placement,$(FLOW_BUILD)/cts_timing.rpt)
	@head -3 $(FLOW_BUILD)/cts_timing.rpt

groute: cts
	$(call stage,groute,$(RESULTS)/4_cts.odb $(ROUTE_FILES),$(DONT_USE_CELLS),do-groute,$(RESULTS)/5_1_grt.odb)

do-groute:
	$(ORFS) do-5_1_grt
	@grep -E "^(Total|M[0-9])|overflow" $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log | tail -12 | grep . \
		|| { echo "no layer usage in $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log"; exit 1; }

route: groute
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(ROUTE_FILES),$(DONT_USE_CELLS),do-route,$(RESULTS)/5_3_fillcell.odb)

do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the routed database is repaired on extracted wires, and the result takes the place of 5_route.odb.
# The margins cover the most by which the flow's extraction read an endpoint under 40 ps better than
# the sign-off's, 3.8 ps of setup on R09c (204745c) and 4.9 ps of hold on R10 (1105b4c, make slack-margin).
# Setup also keeps the 10 ps that release 1.2 asks at sign-off, and hold the 6 ps that flat timing at
# the top can take inside the block.
ECO_SETUP_MARGIN ?= 14
ECO_HOLD_MARGIN ?= 11
FILL_MASTERS := $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_HOLD_OPTIONS ?=
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(DONT_USE_CELLS)

eco: route
	$(call stage,eco,$(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/layer_rc.tcl flow/pre_global_route.tcl $(SDC_FILES),\
		$(ECO_SETTINGS),do-eco,$(RESULTS)/5_route.odb)

do-eco:
	@echo "repair on extracted wires, log in $(FLOW_BUILD)/eco.log"
	@NATAL_SDC=$(abspath $(FLOW_SDC)) ROUTED_DB=$(abspath $(RESULTS)/5_3_fillcell.odb) ECO_DB=$(abspath $(RESULTS)/5_route.odb) \
	ECO_SPEF_BEFORE=$(abspath $(FLOW_BUILD)/eco_before.spef) ECO_SPEF=$(abspath $(FLOW_BUILD)/eco.spef) ECO_REPORT=$(abspath $(FLOW_BUILD)/eco.rpt) \
	ECO_DRC_REPORT=$(abspath $(FLOW_BUILD)/eco_drc.rpt) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' \
	LAYER_RC=$(abspath flow/layer_rc.tcl) PRE_GLOBAL_ROUTE_TCL=$(abspath flow/pre_global_route.tcl) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS="$(FILL_MASTERS)" \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M5 MAX_ROUTING_LAYER=M7 \
	SLOW_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	$(PNR_COMMAND) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	@cat $(FLOW_BUILD)/eco.rpt

# the final database is written as DEF by the last stage, and the GDS is streamed from that DEF
FINAL_MODES := flow:$(FLOW_SDC) func:constraints/$(DESIGN_NAME)_func.sdc shift:constraints/$(DESIGN_NAME)_shift.sdc

final: eco
	$(call stage,final,$(RESULTS)/5_route.odb $(ROUTE_FILES) flow/stage_timing.tcl,$(DONT_USE_CELLS),do-final,$(FINAL_GDS))

do-final:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	@for entry in $(FINAL_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; \
		$(call stage_timing,$(RESULTS)/6_final.odb,routed,$(FLOW_BUILD)/final_timing_$$mode.rpt,$$sdc); \
		head -3 $(FLOW_BUILD)/final_timing_$$mode.rpt; \
	done

check-clock-trunks: final
	@$(PYTHON) scripts/check_clock_trunks.py --def $(FINAL_DEF) --clock pix_clk --clock ring_clk \
		--report $(FLOW_BUILD)/clock_nets.txt $(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef))

check-clock-trunks-test:
	@if $(PYTHON) scripts/check_clock_trunks.py --def tests/cases/clock_trunk_low.def --clock pix_clk \
		$(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef)) > $(FLOW_BUILD)/check_clock_trunks_test.log 2>&1; then \
		echo "tests/cases/clock_trunk_low.def: passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/clock_trunk_low.def,$(FLOW_BUILD)/check_clock_trunks_test.log,^FAIL  trunk wire on M5 to M7); \
	fi

check-vt-share: final
	@$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF) --max-share $(MAX_SLVT_SHARE)

check-vt-share-test:
	@if $(PYTHON) scripts/check_vt_share.py --def tests/cases/vt_share_slvt.def --max-share $(MAX_SLVT_SHARE) \
		> $(FLOW_BUILD)/check_vt_share_test.log 2>&1; then \
		echo "tests/cases/vt_share_slvt.def: passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/vt_share_slvt.def,$(FLOW_BUILD)/check_vt_share_test.log,^FAIL  SLVT is); \
	fi

# timing and layout groups of the sign-off on the final layout
quick-signoff: final
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --only slack,electrical,clocks --out $(FLOW_BUILD)/quick-signoff \
		> $(FLOW_BUILD)/quick-signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF " $(FLOW_BUILD)/quick-signoff.log; exit $$status

layout-signoff: final
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --only placement,macros,grid,routing --out $(FLOW_BUILD)/layout-signoff \
		> $(FLOW_BUILD)/layout-signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF " $(FLOW_BUILD)/layout-signoff.log; exit $$status

routed-picture: final
	@QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PICTURE=$(ROUTED_PICTURE) \
		LEFS="$(TECH_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1 \
		|| { tail $(FLOW_BUILD)/routed_picture.log; exit 1; }
	@echo "$(ROUTED_PICTURE)"

# cells by stage and kind, from a census of each stage's database
GROWTH_DIR := $(FLOW_BUILD)/growth
GROWTH_STAGES := synthesis:1_synth floorplan:2_floorplan global-placement:3_3_place_gp placement-repair:3_place \
	clock-tree:4_cts global-route:5_1_grt detailed-route:5_3_fillcell ECO:5_route
GROWTH_RUN ?= $(shell git rev-parse --short HEAD)

.PHONY: cell-growth
cell-growth:
	@mkdir -p $(GROWTH_DIR)
	@for entry in $(GROWTH_STAGES); do \
		db=$${entry#*:}; \
		DB=$(RESULTS)/$$db.odb CENSUS=$(GROWTH_DIR)/$$db.tsv $(PNR_COMMAND) flow/cell_census.tcl \
			> $(GROWTH_DIR)/$$db.log 2>&1 || { tail $(GROWTH_DIR)/$$db.log; exit 1; }; \
	done
	@$(PYTHON) scripts/cell_growth.py --run "$(GROWTH_RUN)" --out $(GROWTH_DIR)/cell_growth.rst \
		$(foreach entry,$(GROWTH_STAGES),--stage "$(subst -, ,$(firstword $(subst :, ,$(entry))))="$(GROWTH_DIR)/$(lastword $(subst :, ,$(entry))).tsv)

# figures of a release for comparison with the next, from a build folder and a whole sign-off run of its
# layout in SIGNOFF_OUT. Nothing is written into BUILD except by the default FIGURES_DIR.
FIGURES_DIR ?= $(FLOW_BUILD)/figures
FIGURES_RUN ?= $(shell git rev-parse --short HEAD)
FIGURES_OUT ?= $(FIGURES_DIR)/figures.rst
FIGURES_CSV ?= $(FIGURES_DIR)/figures.csv
FIGURES_DB := $(RESULTS)/6_final.odb
FIGURE_CORNERS := SS_aged TT FF
FIGURE_INPUTS := $(SYNTH_DIR)/units.rpt $(SYNTH_DIR)/results.rpt $(NETLIST) $(FIGURES_DB) $(FINAL_DEF)
# $(call corner_leakage,CORNER,FOLDER) writes the leakage of every routed instance at one corner
corner_leakage = CORNER_LIBS="$(VIEW_LIBS_$(1)) $(MACRO_LIBS)" DB=$(abspath $(FIGURES_DB)) LEAKAGE=$(abspath $(2))/leakage_$(1).tsv \
	BLOCK_FIGURES=$(if $(filter SS_aged,$(1)),$(abspath $(2))/block.tsv) $(PNR_COMMAND) flow/release_figures.tcl \
	> $(2)/leakage_$(1).log 2>&1 || { tail $(2)/leakage_$(1).log; exit 1; }
# $(call release_figures,SIGNOFF_OUT,FOLDER,RST,CSV) writes the tables
release_figures = $(PYTHON) scripts/release_figures.py --run "$(FIGURES_RUN)" --build $(BUILD) \
	--units $(SYNTH_DIR)/units.rpt --synth-results $(SYNTH_DIR)/results.rpt --netlist $(NETLIST) --rtl-top rtl/$(DESIGN_NAME).sv \
	--census $(2)/census.tsv --database $(FIGURES_DB) --block-figures $(2)/block.tsv \
	$(foreach corner,$(FIGURE_CORNERS),--leakage $(corner)=$(2)/leakage_$(corner).tsv) \
	--def $(FINAL_DEF) --signoff $(1) --macro-power signoff/$(DESIGN_NAME).limits.toml --out $(3) --csv $(4)

.PHONY: release-figures release-figures-data release-figures-test
release-figures-data:
	@for file in $(FIGURE_INPUTS); do test -f $$file || { echo "$$file is missing: BUILD must name a built layout"; exit 1; }; done
	@mkdir -p $(FIGURES_DIR)
	@DB=$(abspath $(FIGURES_DB)) CENSUS=$(abspath $(FIGURES_DIR))/census.tsv $(PNR_COMMAND) flow/cell_census.tcl \
		> $(FIGURES_DIR)/census.log 2>&1 || { tail $(FIGURES_DIR)/census.log; exit 1; }
	@$(foreach corner,$(FIGURE_CORNERS),$(call corner_leakage,$(corner),$(FIGURES_DIR)); )

release-figures:
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT must name the output folder of a whole sign-off run of this layout"; exit 1; }
	@test -f $(SIGNOFF_OUT)/report.json || { echo "$(SIGNOFF_OUT)/report.json is missing"; exit 1; }
	@$(MAKE) --no-print-directory release-figures-data
	@$(call release_figures,$(SIGNOFF_OUT),$(FIGURES_DIR),$(FIGURES_OUT),$(FIGURES_CSV))

# the figures must fail on a sign-off report without the IR drop of VSS
FIGURES_TEST := $(FIGURES_DIR)/test
release-figures-test:
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT must name the output folder of a whole sign-off run of this layout"; exit 1; }
	@test -f $(FIGURES_DIR)/census.tsv || { echo "no census in $(FIGURES_DIR): make release-figures"; exit 1; }
	@mkdir -p $(FIGURES_TEST)/signoff/power
	@rm -f $(FIGURES_TEST)/figures.rst $(FIGURES_TEST)/figures.csv
	@$(PYTHON) tests/cases/report_item_removed.py $(SIGNOFF_OUT)/report.json ir drop/VSS $(FIGURES_TEST)/signoff/report.json
	@cp $(SIGNOFF_OUT)/power/instances.tsv $(FIGURES_TEST)/signoff/power/
	@if $(call release_figures,$(FIGURES_TEST)/signoff,$(FIGURES_DIR),$(FIGURES_TEST)/figures.rst,$(FIGURES_TEST)/figures.csv) \
		> $(FIGURES_TEST)/figures.log 2>&1; then \
		echo "tests/cases/report_item_removed.py: the figures were written, but they must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/report_item_removed.py,$(FIGURES_TEST)/figures.log,^FAIL .*check ir has no item drop/VSS); \
	fi
	@test ! -f $(FIGURES_TEST)/figures.rst || { echo "$(FIGURES_TEST)/figures.rst was written on a bad input"; exit 1; }

# two releases' figure tables side by side: COMPARE_BEFORE and COMPARE_AFTER are NAME=figures.csv
COMPARE_TITLE ?= Two releases, by scripts/release_figures.py on each layout and its whole sign-off run
COMPARE_OUT ?= $(FIGURES_DIR)/compare.rst
COMPARE_FIGURES := scripts/release_compare_figures.txt

.PHONY: release-compare
release-compare:
	@test -n "$(COMPARE_BEFORE)" -a -n "$(COMPARE_AFTER)" || { echo "COMPARE_BEFORE and COMPARE_AFTER must be NAME=figures.csv"; exit 1; }
	@mkdir -p $(dir $(COMPARE_OUT))
	@$(PYTHON) scripts/release_compare.py --before "$(COMPARE_BEFORE)" --after "$(COMPARE_AFTER)" --title "$(COMPARE_TITLE)" \
		--out $(COMPARE_OUT) --figure-list $(COMPARE_FIGURES)

# table of the spare-cell groups for the floorplan section of the specification
SPARE_TABLE := runs/spare_cells.rst
SPARE_RUN ?= $(shell git rev-parse --short HEAD)

.PHONY: spare-table
spare-table: final
	@$(PYTHON) scripts/spare_cells.py --def $(FINAL_DEF) --run "$(SPARE_RUN)" --out $(SPARE_TABLE)

# endpoint slacks of the routed layout before the ECO on estimated wires against its extraction
SLACK_DIR := $(FLOW_BUILD)/slacks
endpoint_slacks = NATAL_SDC=$(abspath $(FLOW_SDC)) DB=$(1) PARASITICS=$(2) SPEF=$(3) FAST_SPEF=$(or $(5),$(3)) SLACKS=$(4) \
	LAYER_RC=$(abspath flow/layer_rc.tcl) SLOW_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" \
	FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" $(PNR_COMMAND) flow/endpoint_slacks.tcl > $(basename $(4)).log 2>&1 \
	|| { tail $(basename $(4)).log; exit 1; }

.PHONY: slack-compare slack-margin
slack-compare:
	@mkdir -p $(SLACK_DIR)
	@$(call endpoint_slacks,$(RESULTS)/5_3_fillcell.odb,spef,$(abspath $(FLOW_BUILD)/eco_before.spef),$(SLACK_DIR)/routed.tsv)
	@$(call endpoint_slacks,$(RESULTS)/5_3_fillcell.odb,placement,,$(SLACK_DIR)/placement.tsv)
	@$(call endpoint_slacks,$(RESULTS)/5_1_grt.odb,global_routing,,$(SLACK_DIR)/global_routing.tsv)
	@$(PYTHON) scripts/compare_slacks.py \
		--pair "placement estimate against extraction, before the ECO=$(SLACK_DIR)/placement.tsv:$(SLACK_DIR)/routed.tsv" \
		--pair "global-route estimate against extraction, before the ECO=$(SLACK_DIR)/global_routing.tsv:$(SLACK_DIR)/routed.tsv"
	@if [ -n "$(SIGNOFF_OUT)" ]; then $(MAKE) --no-print-directory slack-margin; fi

# The final layout on the flow's extraction against a sign-off run of the same layout with
# --only parasitics,slack into SIGNOFF_OUT, first its SPEF on the flow's timer, then its own slacks.
# The sign-off extracts a SPEF for each corner, and each is read for its own corner.
SIGNOFF_OUT ?=
MARGIN_RUN ?= $(shell git rev-parse --short HEAD)
MARGIN_TABLE ?= $(SLACK_DIR)/margin.rst
SIGNOFF_SLACK_FILES := parasitics/SS_aged.spef parasitics/FF.spef timing/func/SS_aged/sta.tsv timing/func/FF/sta.tsv

slack-margin:
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT must name a sign-off run with --only parasitics,slack"; exit 1; }
	@for file in $(SIGNOFF_SLACK_FILES); do test -f $(SIGNOFF_OUT)/$$file || { echo "$(SIGNOFF_OUT)/$$file is missing"; exit 1; }; done
	@mkdir -p $(SLACK_DIR)
	@$(call endpoint_slacks,$(RESULTS)/6_final.odb,spef,$(abspath $(RESULTS)/6_final.spef),$(SLACK_DIR)/final.tsv)
	@$(call endpoint_slacks,$(RESULTS)/6_final.odb,spef,$(abspath $(SIGNOFF_OUT)/parasitics/SS_aged.spef),$(SLACK_DIR)/signoff_spef.tsv,$(abspath $(SIGNOFF_OUT)/parasitics/FF.spef))
	@$(PYTHON) scripts/compare_slacks.py --all --run "$(MARGIN_RUN)" --table $(MARGIN_TABLE) \
		--pair "The flow's extraction against the sign-off's=$(SLACK_DIR)/final.tsv:$(SLACK_DIR)/signoff_spef.tsv" \
		--pair "The flow's timer against the sign-off's, both on its SPEF=$(SLACK_DIR)/signoff_spef.tsv:$(SIGNOFF_OUT)/timing/func" \
		--pair "The flow's timing against the sign-off's=$(SLACK_DIR)/final.tsv:$(SIGNOFF_OUT)/timing/func"

comma := ,
space := $(subst ,, )

# until the committed sign-off configuration exists, a minimal one is written for the early check
EARLY_CONFIG ?= $(if $(wildcard signoff/$(DESIGN_NAME).toml),signoff/$(DESIGN_NAME).toml,$(FLOW_BUILD)/$(DESIGN_NAME)-flow.toml)

TYPICAL_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,$(VT_TAGS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))

ir: place
	@echo "static drop in $(FLOW_BUILD)/ir_drop.rpt"
	@NATAL_SDC=$(abspath $(FLOW_SDC)) DB=$(RESULTS)/3_place.odb REPORT=$(FLOW_BUILD)/ir_drop.rpt FLOW_HOME=$(FLOW_HOME) \
	TYPICAL_LIBS="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" $(PNR_COMMAND) flow/ir_drop.tcl > $(FLOW_BUILD)/ir_drop.log 2>&1 \
		|| { tail $(FLOW_BUILD)/ir_drop.log; exit 1; }
	@grep -E "^Net|Percentage drop" $(FLOW_BUILD)/ir_drop.rpt

EARLY_DESIGN := $(if $(wildcard design.json),design.json,$(FLOW_BUILD)/design.json)

early: place
	@if [ "$(EARLY_DESIGN)" = "$(FLOW_BUILD)/design.json" ]; then \
		printf '%s\n' '{"top": "$(DESIGN_NAME)", "files": [$(subst $(space),$(comma) ,$(patsubst %,"%",$(RTL_SOURCES)))],' \
			' "inc": [], "clocks": [{"port": "pix_clk", "period_ns": 0.909, "target_ns": 0.909},' \
			' {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],' \
			' "reset": {"port": "pix_rst_n", "active": "low", "sync": false},' \
			' "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],' \
			' "bench": null, "spec": null, "model": null, "macros": ["fakeram_256x128", "fakeregfile_128x64"],' \
			' "platform": "asap7", "flow": {"config": "flow/config.mk", "sdc": ["constraints/natal_cnr_func.sdc"]},' \
			' "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}' \
			> $(EARLY_DESIGN); \
	fi
	@if [ "$(EARLY_CONFIG)" = "$(FLOW_BUILD)/$(DESIGN_NAME)-flow.toml" ]; then \
		printf '%s\n' 'include = "signoff/$(DESIGN_NAME).limits.toml"' 'name = "$(DESIGN_NAME)-flow"' \
			'design = "$(EARLY_DESIGN)"' '[files]' 'synth = "$(NETLIST)"' 'def = "$(PLACED_DEF)"' \
			'[[corner]]' 'name = "SS_aged"' 'lib = ["$(AGED_DIR)/*.lib*"]' \
			'[[mode]]' 'name = "func"' 'sdc = ["constraints/natal_cnr_func.sdc"]' \
			'[[mode]]' 'name = "shift"' 'sdc = ["constraints/natal_cnr_shift.sdc"]' \
			'[[macro]]' 'name = "fakeram_256x128"' '[[macro]]' 'name = "fakeregfile_128x64"' \
			'[[timing.port]]' 'name = "scan_*"' 'modes = ["func"]' 'input_ns = [0.0, 0.227]' 'output_ns = [0.0, 0.227]' \
			'driver = "BUFx2_ASAP7_75t_R"' 'load_ff = 4.0' > $(EARLY_CONFIG); \
	fi
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF)

check-floorplan: place
	@$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
		$(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef))

# a bad floorplan must fail its checks, not stop before them on an input that cannot be read
FLOORPLAN_ITEMS := ^FAIL  (utilization|aspect ratio|macro|channel width|pin|routing layers|scan chains)

check-floorplan-test:
	@mkdir -p $(FLOW_BUILD)
	@for case in tests/cases/floorplan_*.def; do \
		if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $$case --placed $$case \
			$(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef)) > $(FLOW_BUILD)/check_floorplan_test.log 2>&1; then \
			echo "$$case: passed, but it must fail"; exit 1; \
		else \
			$(call expect_failure,$$case,$(FLOW_BUILD)/check_floorplan_test.log,$(FLOORPLAN_ITEMS)); \
		fi; \
	done

picture: place
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PICTURE=$(PICTURE) \
		LEFS="$(TECH_LEFS) $(MACRO_LEFS)" openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| { tail $(FLOW_BUILD)/picture.log; exit 1; }
	@echo "$(PICTURE)"

clean-flow:
	rm -rf $(FLOW_BUILD)

# targets of the equivalence and CI checks, where their fragments are present
-include tools/equivalence.mk ci.mk

# scan shift and reset benches
include tests/scan/scan.mk

# whole camera frames against the reference model, outside the sign-off runs
.PHONY: bench-full
bench-full:
	@$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) bench-full

.PHONY: bench-narrow
bench-narrow:
	@$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) bench-narrow

# Checks bound into the design (tests/bench/), outside the sign-off: they read internal RTL signals, so
# they are not in design.json's bench, whose runs also take the netlists (doc/verification.rst, section
# Bound checks). The release's runs are run once on the release RTL, taken from git into the build
# folder, with the grid write-stream monitor, and every run of the bench once on this RTL with the
# monitor and the R1.1-A schedule checker; each build is made once and rebuilt only when a source changes.
BENCH_CHECK := $(BUILD)/bench_check
BENCH_CHECK_RUNS := $(BENCH_CHECK)/runs.txt
RELEASE_COMMIT := d0109a9
RELEASE_SRC := $(BENCH_CHECK)/release/src
RELEASE_RTL = $(addprefix $(RELEASE_SRC)/,$(shell git show $(RELEASE_COMMIT):design.json \
	| $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))
STREAM_MONITOR := tests/bench/cnr_grid_stream_mon.sv
SCHEDULE_CHECKER := tests/bench/cnr_schedule_check.sv tests/bench/cnr_job_check.sv
# $(call bench_check,TARGET,NAME,RTL,BOUND FILES,RUNS) builds or runs one build of tools/bench.mk
bench_check = $(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) \
	BENCH_CHECK_DIR=$(BENCH_CHECK)/$(2) BENCH_CHECK_RTL="$(3)" BENCH_CHECK_BINDS="$(4)" BENCH_CHECK_RUNS=$(5) $(1)

# every run of design.json, and then the release's own runs that design.json joins into one
$(BENCH_CHECK_RUNS): design.json
	@mkdir -p $(BENCH_CHECK)
	@git show $(RELEASE_COMMIT):design.json | $(PYTHON) -c 'import json, sys; \
		runs = json.load(open("design.json"))["bench"]["plusargs"]; release = json.load(sys.stdin)["bench"]["plusargs"]; \
		print("\n".join(runs + [run for run in release if run not in runs]))' > $@

# The release's own runs, which every later bench keeps: the grid writes are compared over these only,
# since the runs added later send small frames and cut jobs, whose writes the recovery fix changed.
RELEASE_RUNS := $(BENCH_CHECK)/release_runs.txt

$(RELEASE_RUNS): design.json
	@mkdir -p $(BENCH_CHECK)
	@git show $(RELEASE_COMMIT):design.json \
		| $(PYTHON) -c 'import json, sys; print("\n".join(json.load(sys.stdin)["bench"]["plusargs"]))' > $@

$(RELEASE_SRC)/.extracted:
	@$(call extract_commit,$(RELEASE_COMMIT),rtl,$(RELEASE_SRC))

.PHONY: bench-check-release-runs bench-check-work-runs bench-stream bench-schedule bench-stream-test bench-schedule-test bench-jobs-test
bench-check-release-runs: $(RELEASE_SRC)/.extracted $(RELEASE_RUNS)
	@echo "release $(RELEASE_COMMIT) RTL with the stream monitor, logs in $(BENCH_CHECK)/release/logs"
	@$(call bench_check,bench-check-run,release,$(RELEASE_RTL),$(STREAM_MONITOR),$(RELEASE_RUNS))

bench-check-work-runs: $(BENCH_CHECK_RUNS)
	@echo "this RTL with the stream monitor and the schedule checker, logs in $(BENCH_CHECK)/work/logs"
	@$(call bench_check,bench-check-run,work,$(RTL_SOURCES),$(STREAM_MONITOR) $(SCHEDULE_CHECKER),$(BENCH_CHECK_RUNS))

# for every (row, column) the ordered cells written to the grid store equal the release's, and the counts
bench-stream: bench-check-release-runs bench-check-work-runs
	@$(PYTHON) scripts/compare_grid_streams.py --runs $(RELEASE_RUNS) --release $(BENCH_CHECK)/release \
		--work $(BENCH_CHECK)/work --summary $(BENCH_CHECK)/streams.tsv

# no filter read of a word after the accumulator's first write to it in the raw row being accumulated
bench-schedule: bench-check-work-runs
	@$(PYTHON) scripts/schedule_report.py --jobs --runs $(BENCH_CHECK_RUNS) --dir $(BENCH_CHECK)/work \
		--summary $(BENCH_CHECK)/schedule.tsv

# the comparison must fail on a copy of a release stream with one cell changed, and with one write left out
STREAM_TEST := $(BENCH_CHECK)/stream_test
STREAM_TEST_RUN := test=gap
bench-stream-test:
	@test -f $(BENCH_CHECK)/release/streams/$(STREAM_TEST_RUN).txt || { echo "no release stream of $(STREAM_TEST_RUN): make bench-stream"; exit 1; }
	@for case in cell:'bin 1 is' drop:'is missing'; do \
		mode=$${case%%:*}; reason=$${case#*:}; folder=$(STREAM_TEST)/$$mode; \
		rm -rf $$folder && mkdir -p $$folder/logs $$folder/streams; \
		echo "+$(STREAM_TEST_RUN)" > $$folder/runs.txt; \
		cp $(BENCH_CHECK)/release/logs/$(STREAM_TEST_RUN).log $$folder/logs/; \
		$(PYTHON) tests/cases/grid_stream_changed.py --$$mode $(BENCH_CHECK)/release/streams/$(STREAM_TEST_RUN).txt \
			$$folder/streams/$(STREAM_TEST_RUN).txt || exit 1; \
		if $(PYTHON) scripts/compare_grid_streams.py --runs $$folder/runs.txt --release $(BENCH_CHECK)/release \
			--work $$folder > $$folder/compare.log; then \
			echo "tests/cases/grid_stream_changed.py --$$mode: the comparison passed, but it must fail"; exit 1; \
		else \
			$(call expect_failure,tests/cases/grid_stream_changed.py --$$mode,$$folder/compare.log,^FAIL: $(STREAM_TEST_RUN): row [0-9]+ column [0-9]+.*$$reason); \
		fi; \
	done
	@if $(PYTHON) scripts/compare_grid_streams.py --prefix --runs $(STREAM_TEST)/cell/runs.txt --release $(BENCH_CHECK)/release \
		--work $(STREAM_TEST)/cell > $(STREAM_TEST)/cell/compare_prefix.log; then \
		echo "tests/cases/grid_stream_changed.py --cell: the comparison of writes made by both passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/grid_stream_changed.py --cell (--prefix),$(STREAM_TEST)/cell/compare_prefix.log,^FAIL: $(STREAM_TEST_RUN): row [0-9]+ column [0-9]+.*bin 1 is); \
	fi

# the schedule check must fail on a copy of this RTL whose row jobs start 400 cycles late
SCHEDULE_TEST := $(BENCH_CHECK)/late_job
SCHEDULE_TEST_RUN := +test=gap
SCHEDULE_TEST_RTL = $(patsubst rtl/%,$(SCHEDULE_TEST)/src/rtl/%,$(RTL_SOURCES))
bench-schedule-test:
	@mkdir -p $(SCHEDULE_TEST)/src/rtl
	@for file in $(filter-out rtl/cnr_input.sv,$(RTL_SOURCES)); do \
		cmp -s $$file $(SCHEDULE_TEST)/src/$$file || cp -p $$file $(SCHEDULE_TEST)/src/$$file; done
	@$(PYTHON) tests/cases/schedule_late_job.py rtl/cnr_input.sv $(SCHEDULE_TEST)/src/rtl/cnr_input.sv
	@echo "$(SCHEDULE_TEST_RUN)" > $(SCHEDULE_TEST)/runs.txt
	@$(call bench_check,bench-check-run,late_job,$(SCHEDULE_TEST_RTL),$(SCHEDULE_CHECKER),$(SCHEDULE_TEST)/runs.txt)
	@if $(PYTHON) scripts/schedule_report.py --runs $(SCHEDULE_TEST)/runs.txt --dir $(SCHEDULE_TEST) > $(SCHEDULE_TEST)/report.log; then \
		echo "tests/cases/schedule_late_job.py: the schedule check passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/schedule_late_job.py,$(SCHEDULE_TEST)/report.log,^FAIL: test=gap: .*R1.1-A: filter read of slot); \
	fi

# Seven and eight bins against release 1.0.1 at the same setting, both RTLs copied with LUMA_BINS set. The
# bench's model has six bins, so both stop at its mismatch limit at one time, and only writes that both
# made are compared; the shared filter writes later than the release's, so it may have made fewer.
STREAM_BINS ?= 8
BINS_CHECK := $(BENCH_CHECK)/bins$(STREAM_BINS)
BINS_RELEASE_RTL = $(patsubst $(RELEASE_SRC)/%,$(BINS_CHECK)/release/src/%,$(RELEASE_RTL))
BINS_WORK_RTL = $(patsubst rtl/%,$(BINS_CHECK)/work/src/rtl/%,$(RTL_SOURCES))
.PHONY: bench-stream-bins
bench-stream-bins: $(RELEASE_SRC)/.extracted $(RELEASE_RUNS)
	@for side in release work; do mkdir -p $(BINS_CHECK)/$$side/src/rtl; done
	@for file in $(RELEASE_SRC)/rtl/*.sv; do cmp -s $$file $(BINS_CHECK)/release/src/rtl/$$(basename $$file) \
		|| cp -p $$file $(BINS_CHECK)/release/src/rtl/; done
	@for file in $(RTL_SOURCES); do cmp -s $$file $(BINS_CHECK)/work/src/$$file || cp -p $$file $(BINS_CHECK)/work/src/$$file; done
	@for side in release work; do \
		sed 's/parameter int LUMA_BINS = 6/parameter int LUMA_BINS = $(STREAM_BINS)/' $(BINS_CHECK)/$$side/src/rtl/natal_cnr.sv \
			> $(BINS_CHECK)/$$side/natal_cnr.sv.new; \
		grep -q 'LUMA_BINS = $(STREAM_BINS)' $(BINS_CHECK)/$$side/natal_cnr.sv.new || { echo "no LUMA_BINS default to set"; exit 1; }; \
		cmp -s $(BINS_CHECK)/$$side/natal_cnr.sv.new $(BINS_CHECK)/$$side/src/rtl/natal_cnr.sv \
			|| mv $(BINS_CHECK)/$$side/natal_cnr.sv.new $(BINS_CHECK)/$$side/src/rtl/natal_cnr.sv; \
	done
	@$(call bench_check,bench-check-run,bins$(STREAM_BINS)/release,$(BINS_RELEASE_RTL),$(STREAM_MONITOR),$(RELEASE_RUNS))
	@$(call bench_check,bench-check-run,bins$(STREAM_BINS)/work,$(BINS_WORK_RTL),$(STREAM_MONITOR),$(RELEASE_RUNS))
	@$(PYTHON) scripts/compare_grid_streams.py --prefix --runs $(RELEASE_RUNS) --release $(BINS_CHECK)/release \
		--work $(BINS_CHECK)/work --summary $(BINS_CHECK)/streams.tsv

# the R1.1-B check must fail on a copy of this RTL with one sum buffer and a divider one cycle slower
JOBS_TEST := $(BENCH_CHECK)/one_buffer_slow_divider
JOBS_TEST_RUN := +test=wide
JOBS_TEST_RTL = $(patsubst rtl/%,$(JOBS_TEST)/src/rtl/%,$(RTL_SOURCES))
bench-jobs-test:
	@mkdir -p $(JOBS_TEST)/src/rtl
	@for file in $(filter-out rtl/cnr_filter.sv,$(RTL_SOURCES)); do \
		cmp -s $$file $(JOBS_TEST)/src/$$file || cp -p $$file $(JOBS_TEST)/src/$$file; done
	@$(PYTHON) tests/cases/filter_schedule_changed.py --one-buffer --slow-divider rtl/cnr_filter.sv $(JOBS_TEST)/src/rtl/cnr_filter.sv
	@echo "$(JOBS_TEST_RUN)" > $(JOBS_TEST)/runs.txt
	@$(call bench_check,bench-check-run,one_buffer_slow_divider,$(JOBS_TEST_RTL),$(SCHEDULE_CHECKER),$(JOBS_TEST)/runs.txt)
	@if $(PYTHON) scripts/schedule_report.py --jobs --runs $(JOBS_TEST)/runs.txt --dir $(JOBS_TEST) > $(JOBS_TEST)/report.log; then \
		echo "tests/cases/filter_schedule_changed.py: the job check passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/filter_schedule_changed.py,$(JOBS_TEST)/report.log,^FAIL: test=wide: .*R1.1-B: the job started at cycle [0-9]+ was replaced); \
	fi

# Runs of the bench that must fail on a copy of the RTL made for each, built in the build folder
# with no check bound in: the directed runs on a copy with the mutant survivor they were written for
# (tests/cases/mutant_inserted.py), cut on a copy whose datapath is not cleared when a job is cut
# (tests/cases/filter_schedule_changed.py --keep-on-cut), and the recovery runs on release 1.1's RTL,
# whose first tail jobs do not clear the columns past their flush column. A run passes the target
# only when it stops with a mismatch.
RUN_TEST := $(BENCH_CHECK)/run_test
UNFIXED_COMMIT := 195466a
UNFIXED_SRC := $(RUN_TEST)/unfixed/src
UNFIXED_RTL = $(addprefix $(UNFIXED_SRC)/,$(RTL_SOURCES))
MUTANT_RUNS := default-1-s0:edge_column default-1-s1:edge_column default-1-s2:edge_column \
	default-99:copy_window seed2-23:reset_in_job commit-94:restage_reset commit-110:clear_window
# The first tail jobs of this RTL clear the columns that mutant 110 leaves, so too_wide changes no
# output with it here, and the mutant is inserted into release 1.1's RTL instead.
UNFIXED_MUTANT_RUNS := default-110:too_wide
RECOVERY_RUNS := cut_narrow cut_tiny cut_idle
# $(call run_test,NAME,RTL,TESTS) builds the copy in folder NAME and runs +test=TEST for each of TESTS
run_test = mkdir -p $(RUN_TEST)/$(1) && printf '+test=%s\n' $(3) > $(RUN_TEST)/$(1)/runs.txt && \
	$(call bench_check,bench-check-run,run_test/$(1),$(2),,$(RUN_TEST)/$(1)/runs.txt)
# $(call must_fail,NAME,COPY,TEST) passes when +test=TEST stopped with a mismatch on the copy, and
# prints the first mismatch and the verdict
must_fail = log=$(RUN_TEST)/$(1)/logs/test=$(3).log; \
	if [ "$$(cat $${log%.log}.rc)" = 0 ] && [ "$$(grep -v -e '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(2): +test=$(3) passed, but it must fail"; exit 1; \
	else \
		grep -m 1 -E "^MISMATCH" $$log > $$log.first || { echo "$(2): +test=$(3) failed without a mismatch"; tail $$log; exit 1; }; \
		grep -E "^BENCH FAIL" $$log >> $$log.first; sed "s|^|$(2): +test=$(3): |" $$log.first; \
	fi

$(UNFIXED_SRC)/.extracted:
	@$(call extract_commit,$(UNFIXED_COMMIT),design.json rtl,$(UNFIXED_SRC))

.PHONY: bench-runs-test
bench-runs-test: $(UNFIXED_SRC)/.extracted
	@for case in $(MUTANT_RUNS); do \
		mutant=$${case%%:*}; test=$${case#*:}; \
		$(PYTHON) tests/cases/mutant_inserted.py --mutant $$mutant . $(RUN_TEST)/$$mutant/src || exit 1; \
		$(call run_test,$$mutant,$(addprefix $(RUN_TEST)/$$mutant/src/,$(RTL_SOURCES)),$$test) || exit 1; \
		$(call must_fail,$$mutant,tests/cases/mutant_inserted.py --mutant $$mutant,$$test) || exit 1; \
	done
	@for case in $(UNFIXED_MUTANT_RUNS); do \
		mutant=$${case%%:*}; test=$${case#*:}; \
		$(PYTHON) tests/cases/mutant_inserted.py --mutant $$mutant $(UNFIXED_SRC) $(RUN_TEST)/unfixed-$$mutant/src || exit 1; \
		$(call run_test,unfixed-$$mutant,$(addprefix $(RUN_TEST)/unfixed-$$mutant/src/,$(RTL_SOURCES)),$$test) || exit 1; \
		$(call must_fail,unfixed-$$mutant,tests/cases/mutant_inserted.py --mutant $$mutant on $(UNFIXED_COMMIT),$$test) || exit 1; \
	done
	@mkdir -p $(RUN_TEST)/keep_on_cut/src/rtl
	@for file in $(filter-out rtl/cnr_filter.sv,$(RTL_SOURCES)); do \
		cmp -s $$file $(RUN_TEST)/keep_on_cut/src/$$file || cp -p $$file $(RUN_TEST)/keep_on_cut/src/$$file; done
	@$(PYTHON) tests/cases/filter_schedule_changed.py --keep-on-cut rtl/cnr_filter.sv $(RUN_TEST)/keep_on_cut/src/rtl/cnr_filter.sv
	@$(call run_test,keep_on_cut,$(addprefix $(RUN_TEST)/keep_on_cut/src/,$(RTL_SOURCES)),cut)
	@$(call must_fail,keep_on_cut,tests/cases/filter_schedule_changed.py --keep-on-cut,cut)
	@$(call run_test,unfixed,$(UNFIXED_RTL),$(RECOVERY_RUNS))
	@for test in $(RECOVERY_RUNS); do \
		$(call must_fail,unfixed,RTL of $(UNFIXED_COMMIT),$$test) || exit 1; \
	done

# the review's recovery cases at their own sizes, outside the sign-off runs
.PHONY: bench-recovery bench-recovery-test
bench-recovery:
	@$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) bench-recovery

# every case must fail on release 1.1's RTL
bench-recovery-test: $(UNFIXED_SRC)/.extracted
	@$(call bench_check,bench-check-build,run_test/unfixed,$(UNFIXED_RTL),,)
	@$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) \
		BENCH_RECOVERY_BIN=$(RUN_TEST)/unfixed/obj/natal_cnr_tb BENCH_RECOVERY_LOGS=$(RUN_TEST)/unfixed/recovery \
		BENCH_RECOVERY_EXPECT=fail bench-recovery

# Commit handshake runs, outside the sign-off runs (interface, Where requests meet): late_reset, a pixel
# reset in the last ring cycles of a commit, and ring_reset_take, a ring reset that enters as the pixel
# domain leaves its reset with the request up, both with the commit crossing check bound in
# (tests/bench/cnr_commit_copy_check.sv), at six and eight bins. bench-commit-test runs them on the RTL
# of UNMENDED_COMMIT, whose shadow copies the staging registers: there late_reset must stop with a
# mismatch and the crossing check must report a changed copy in ring_reset_take.
COMMIT_CHECK := $(BENCH_CHECK)/commit
COMMIT_RUNS := late_reset ring_reset_take
COMMIT_BINS := 6 8
COMMIT_COPY_CHECK := tests/bench/cnr_commit_copy_check.sv
UNMENDED_COMMIT := 1b3901d
UNMENDED_SRC := $(COMMIT_CHECK)/unmended/src

$(UNMENDED_SRC)/.extracted:
	@$(call extract_commit,$(UNMENDED_COMMIT),rtl,$(UNMENDED_SRC))

# $(call commit_runs,SIDE,RTL FOLDER,BIND FILE) copies the RTL at each bin count and runs both tests
commit_runs = for bins in $(COMMIT_BINS); do \
	folder=$(COMMIT_CHECK)/$(1)/bins$$bins; mkdir -p $$folder/src/rtl; \
	for file in $(RTL_SOURCES); do cmp -s $(2)/$$file $$folder/src/$$file || cp -p $(2)/$$file $$folder/src/$$file; done; \
	sed "s/parameter int LUMA_BINS = 6/parameter int LUMA_BINS = $$bins/" $(2)/rtl/natal_cnr.sv > $$folder/natal_cnr.sv.new; \
	grep -q "LUMA_BINS = $$bins" $$folder/natal_cnr.sv.new || { echo "no LUMA_BINS default to set"; exit 1; }; \
	cmp -s $$folder/natal_cnr.sv.new $$folder/src/rtl/natal_cnr.sv || mv $$folder/natal_cnr.sv.new $$folder/src/rtl/natal_cnr.sv; \
	printf '+test=%s\n' $(COMMIT_RUNS) > $$folder/runs.txt; \
	$(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(BUILD)/tb BENCH_THREADS=$(THREADS) BENCH_CHECK_DIR=$$folder \
		BENCH_CHECK_RTL="$(addprefix $$folder/src/,$(RTL_SOURCES))" BENCH_CHECK_BINDS="$(COMMIT_COPY_CHECK) $(3)" \
		BENCH_CHECK_RUNS=$$folder/runs.txt BENCH_CHECK_FLAGS=-GBINS=$$bins bench-check-run || exit 1; \
	done
# $(call commit_log,SIDE) sets log, bench (the bench's last line) and copy (the check's figures) for $$bins and $$test
commit_log = log=$(COMMIT_CHECK)/$(1)/bins$$bins/logs/test=$$test.log; \
	bench=$$(grep -v -e '^- ' -e '^CHECK ' $$log | tail -n 1); \
	copy=$$(grep -E "^CHECK commit copy: [0-9]+ takes" $$log | sed 's/^CHECK commit copy: //'); \
	[ -n "$$copy" ] || copy="no figures of the crossing check"

.PHONY: bench-commit bench-commit-test
bench-commit:
	@$(call commit_runs,mended,.,tests/bench/cnr_commit_copy_bind.sv)
	@failed=0; for bins in $(COMMIT_BINS); do for test in $(COMMIT_RUNS); do \
		$(call commit_log,mended); echo "$$bins bins, $$test: $$bench; crossing check $$copy"; \
		{ [ "$$(cat $${log%.log}.rc)" = 0 ] && [ "$$bench" = "BENCH PASS" ] \
			&& echo "$$copy" | grep -q -E "^[1-9][0-9]* takes, 0 changed$$"; } || failed=1; \
	done; done; exit $$failed

bench-commit-test: $(UNMENDED_SRC)/.extracted
	@$(call commit_runs,unmended,$(UNMENDED_SRC),tests/bench/cnr_commit_copy_bind_staging.sv)
	@for bins in $(COMMIT_BINS); do \
		test=late_reset; $(call commit_log,unmended); \
		grep -m 1 -E "^MISMATCH" $$log | sed "s|^|RTL of $(UNMENDED_COMMIT), $$bins bins, $$test: |" | grep . \
			|| { echo "RTL of $(UNMENDED_COMMIT), $$bins bins, $$test: no mismatch, but it must fail"; exit 1; }; \
		test=ring_reset_take; $(call commit_log,unmended); \
		echo "RTL of $(UNMENDED_COMMIT), $$bins bins, $$test: crossing check $$copy"; \
		echo "$$copy" | grep -q -E "^[0-9]+ takes, [1-9][0-9]* changed$$" \
			|| { echo "RTL of $(UNMENDED_COMMIT), $$bins bins, $$test: no changed copy, but the check must fail"; exit 1; }; \
	done

# Survivors of the sign-off's mutant draws that no legal input reaches. Each is inserted by hand in a
# copy of this RTL in the build folder and run through every run of the bench with the stream monitor
# and both schedule checks bound in. Every run must pass the bench, and both checks and the grid writes
# must equal this RTL's. seed2-91 writes grid row 31 after a frame of one cell row, below the legal
# height, which pix_reset and sizes send, so its checks and writes are compared over the other runs.
MUTANT_CHECK := $(BENCH_CHECK)/mutants
EQUIVALENT_MUTANTS ?= default-0 default-8 default-21 default-23 default-28 default-96 default-101 \
	seed2-20 seed2-29 seed2-91 seed2-93
SMALL_FRAME_MUTANTS := seed2-91
SMALL_FRAME_RUNS := +test=pix_reset +test=sizes
LEGAL_FRAME_RUNS := $(MUTANT_CHECK)/legal_frame_runs.txt

$(LEGAL_FRAME_RUNS): $(RELEASE_RUNS)
	@mkdir -p $(MUTANT_CHECK)
	@grep -v -x $(addprefix -e ,$(SMALL_FRAME_RUNS)) $< > $@

.PHONY: bench-mutant-streams
bench-mutant-streams: bench-check-work-runs $(RELEASE_RUNS) $(LEGAL_FRAME_RUNS)
	@failed=""; for mutant in $(EQUIVALENT_MUTANTS); do \
		folder=$(MUTANT_CHECK)/$$mutant; runs=$(RELEASE_RUNS); \
		case " $(SMALL_FRAME_MUTANTS) " in *" $$mutant "*) runs=$(LEGAL_FRAME_RUNS);; esac; \
		$(PYTHON) tests/cases/mutant_inserted.py --mutant $$mutant . $$folder/src || exit 1; \
		$(call bench_check,bench-check-run,mutants/$$mutant,$(addprefix $(MUTANT_CHECK)/$$mutant/src/,$(RTL_SOURCES)),$(STREAM_MONITOR) $(SCHEDULE_CHECKER),$(RELEASE_RUNS)) || exit 1; \
		benches=0; for log in $$folder/logs/*.log; do \
			[ "$$(cat $${log%.log}.rc)" = 0 ] && [ "$$(grep -v -e '^- ' -e '^CHECK ' $$log | tail -n 1)" = "BENCH PASS" ] \
				|| { echo "FAIL: $$log"; benches=1; }; \
		done; \
		$(PYTHON) scripts/schedule_report.py --jobs --runs $$runs --dir $$folder > $$folder/schedule.log; schedule=$$?; \
		$(PYTHON) scripts/compare_grid_streams.py --runs $$runs --release $(BENCH_CHECK)/work --work $$folder \
			> $$folder/streams.log; streams=$$?; \
		echo "$$mutant: $$(tail -n 1 $$folder/streams.log), checks $$([ $$schedule -eq 0 ] && echo pass || echo FAIL)"; \
		[ $$benches -eq 0 ] && [ $$schedule -eq 0 ] && [ $$streams -eq 0 ] \
			|| { failed="$$failed $$mutant"; grep -h "^FAIL" $$folder/schedule.log $$folder/streams.log; }; \
	done; \
	[ -z "$$failed" ] || { echo "mutants that changed a run:$$failed"; exit 1; }

# Sequential proofs that a survivor changes no output of its unit: the unit with the survivor against
# the unit without it, every output and every register bit but those named after the unit in every
# cycle, from all zeros and with every input free (tests/proofs/mutant_proof.py). A proof passes only
# when the solver ends with PASS within PROOF_SECONDS. mutant-proofs-test must find, with the bounded
# engine, a difference in a register for a survivor that small frames reach (default-96, on the same
# miter), and a difference at an output of the unit for a mutant that the bench catches (default-93,
# with the unit's outputs alone asserted).
PROOFS := $(BUILD)/proofs
MUTANT_PROOFS := default-0:cnr_filter:done_round_q
PROOF_SECONDS ?= 900
PROOF_TEST := default-96:cnr_filter
PROOF_OUTPUT_TEST := default-93:cnr_filter

# $(call mutant_proof,CASE,ENGINE ARGUMENTS) writes and runs one proof and leaves its verdict in $$status
mutant_proof = mutant=$$(echo $(1) | cut -d: -f1); unit=$$(echo $(1) | cut -d: -f2); \
	differs=$$(echo $(1) | cut -s -d: -f3); folder=$(PROOFS)/$$mutant; \
	$(PYTHON) tests/proofs/mutant_proof.py --mutant $$mutant --unit $$unit $${differs:+--differs $$differs} \
		$(2) $$folder > /dev/null || exit 1; \
	rm -rf $$folder/$$mutant; start=$$(date +%s); \
	timeout $(PROOF_SECONDS) sby -f $$folder/$$mutant.sby > $$folder/sby.log 2>&1; \
	status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$folder/sby.log | tail -n 1); status=$${status:-TIMEOUT}; \
	echo "$$mutant in $$unit: $$status in $$(( $$(date +%s) - start )) s, log in $$folder/sby.log"

.PHONY: mutant-proofs mutant-proofs-test
mutant-proofs:
	@failed=""; for case in $(MUTANT_PROOFS); do \
		$(call mutant_proof,$$case,--engine pdr); \
		[ "$$status" = PASS ] || failed="$$failed $$mutant"; \
	done; \
	[ -z "$$failed" ] || { echo "proofs that did not pass:$$failed"; exit 1; }

# $(call mutant_proof_fails,CASE,ENGINE ARGUMENTS,WHERE) passes only when the miter fails, and prints each
# failed assertion's line of proof_top.sv with its step
mutant_proof_fails = $(call mutant_proof,$(1),$(2)); \
	if [ "$$status" = FAIL ]; then echo "$$mutant: the miter fails$(3), as it must"; \
		grep -o "failed assertion.*step [0-9]*" $$folder/sby.log | sed 's/.*proof_top.sv:\([0-9]*\).* step \([0-9]*\)/\1 \2/' \
		| while read line step; do echo "  step $$step: $$(sed -n "$${line}p" $$folder/proof_top.sv | tr -s ' ')"; done; \
	else echo "$$mutant: $$status, but the miter must fail$(3)"; exit 1; fi

mutant-proofs-test:
	@$(call mutant_proof_fails,$(PROOF_TEST),--engine bmc --depth 40,)
	@$(call mutant_proof_fails,$(PROOF_OUTPUT_TEST),--engine bmc --depth 30 --outputs-only, at an output)

# The valid-bit update of cnr_splat was written again with whole-vector operations, so that the
# bench runs faster. splat-equiv proves the unit equal to that of 5d77bf5, whose loop over the words
# the rewrite replaced, register for register; splat-equiv-test runs the proof on a copy with the
# tail's column clear swapped, which must fail.
SPLAT_GOLD_COMMIT := 5d77bf5
SPLAT_GOLD_DIR := $(BUILD)/splat-gold/$(SPLAT_GOLD_COMMIT)
SPLAT_EQUIV := $(BUILD)/splat-equiv

$(SPLAT_GOLD_DIR)/.extracted:
	@$(call extract_commit,$(SPLAT_GOLD_COMMIT),rtl/cnr_splat.sv,$(SPLAT_GOLD_DIR))
# $(call splat_equiv,GATE,FOLDER) sets status to 0 where Yosys proves GATE equal to the frozen unit
splat_equiv = mkdir -p $(2) && $(PYTHON) tests/proofs/unit_equiv.py --gold $(SPLAT_GOLD_DIR)/rtl/cnr_splat.sv \
		--gate $(1) $(2)/equiv.ys || exit 1; \
	start=$$(date +%s); yosys -q -l $(2)/equiv.log $(2)/equiv.ys > /dev/null 2>&1; status=$$?; \
	echo "$(1) against cnr_splat of $(SPLAT_GOLD_COMMIT): exit $$status in $$(( $$(date +%s) - start )) s, log in $(2)/equiv.log"

.PHONY: splat-equiv splat-equiv-test
splat-equiv: $(SPLAT_GOLD_DIR)/.extracted
	@$(call splat_equiv,rtl/cnr_splat.sv,$(SPLAT_EQUIV)/rtl); \
	grep -E "Of those cells|Equivalence successfully proven|unproven" $(SPLAT_EQUIV)/rtl/equiv.log; \
	[ $$status -eq 0 ] && grep -q "Equivalence successfully proven" $(SPLAT_EQUIV)/rtl/equiv.log

splat-equiv-test: $(SPLAT_GOLD_DIR)/.extracted
	@$(PYTHON) tests/cases/splat_flush_swapped.py rtl/cnr_splat.sv $(SPLAT_EQUIV)/swapped/cnr_splat.sv || exit 1; \
	$(call splat_equiv,$(SPLAT_EQUIV)/swapped/cnr_splat.sv,$(SPLAT_EQUIV)/swapped); \
	if [ $$status -eq 0 ]; then echo "tests/cases/splat_flush_swapped.py: proven equal, but it must fail"; exit 1; fi; \
	$(call expect_failure,tests/cases/splat_flush_swapped.py,$(SPLAT_EQUIV)/swapped/equiv.log,^ERROR: Found [0-9]+ unproven)

# whole sign-off: the layout and its views from a clean checkout, the project's own checks and the sign-off command
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan check-vt-share check-clock-trunks scan-check scan-sim reset-sim reset-sim-netlist

.PHONY: signoff own-checks
signoff: final views
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# hand-off views: GDS, LEF, Liberty and SDC for each mode and corner, routed netlists, SPEF, scan chains and the pin table
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := SS_aged TT FF
VIEW_LIBS_SS_aged = $(abspath $(SLOW_CELL_LIBS))
VIEW_LIBS_TT = $(TYPICAL_CELL_LIBS)
VIEW_LIBS_FF = $(FAST_CELL_LIBS)
COMMITTED_VIEWS := views
SHIFT_MODEL_CORNERS := SS_aged FF
# $(call timing_model,CORNER,MODE,NAME) writes the Liberty model NAME of one mode at one corner
timing_model = FINAL_ODB=$(abspath $(RESULTS)/6_final.odb) FINAL_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	VIEW_SDC=$(abspath constraints/$(DESIGN_NAME)_$(2).sdc) VIEW_DIR=$(abspath $(VIEW_DIR)) CORNER_NAME=$(1) \
	MODE_NAME=$(2) MODEL_NAME=$(3) CORNER_LIBS="$(VIEW_LIBS_$(1)) $(MACRO_LIBS)" $(PNR_COMMAND) flow/timing_model.tcl \
	> $(VIEW_DIR)/timing_model_$(3).log 2>&1 || { tail $(VIEW_DIR)/timing_model_$(3).log; exit 1; }
MODEL_NAMES := $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner)) \
	$(foreach corner,$(SHIFT_MODEL_CORNERS),$(DESIGN_NAME)_shift_$(corner))

# Hand-off SDC of each mode at each corner, for the top: every figure is resolved and nothing is sourced.
# The port delays count from the mean clock arrival at the registers, which differs by corner and moves
# with the layout. Each is written by sta on the routed netlist and SPEF, one session a mode and corner,
# and the session also writes the timing figures of the project's own SDC for the check below.
HANDOFF_MODES := func shift
HANDOFF_CASES ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS := $(foreach case,$(HANDOFF_CASES),$(VIEW_DIR)/$(DESIGN_NAME)_$(case).sdc)
HANDOFF_CHECK := $(VIEW_DIR)/handoff
HANDOFF_JOBS := $(THREADS)
HANDOFF_TOLERANCE := 0.5
STA_EXE ?= sta
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))

# the check below must never delete a hand-off SDC as an intermediate file of its figures
.PRECIOUS: $(VIEW_DIR)/$(DESIGN_NAME)_%.sdc
$(VIEW_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).spef flow/handoff_sdc.tcl flow/timing_figures.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_CHECK)
	@CORNER_LIBS="$(VIEW_LIBS_$(call handoff_corner,$*)) $(MACRO_LIBS)" VIEW_NETLIST=$(abspath $(VIEW_DIR)/$(DESIGN_NAME).v) \
	VIEW_SPEF=$(abspath $(VIEW_DIR)/$(DESIGN_NAME).spef) MODE_NAME=$(call handoff_mode,$*) CORNER_NAME=$(call handoff_corner,$*) \
	MODE_SDC=$(abspath constraints/$(DESIGN_NAME)_$(call handoff_mode,$*).sdc) HANDOFF_SDC=$(abspath $@).part \
	FIGURES=$(abspath $(HANDOFF_CHECK))/project_$*.tsv $(STA_EXE) -threads 1 -no_splash -exit flow/handoff_sdc.tcl \
	> $(HANDOFF_CHECK)/project_$*.log 2>&1 || { tail $(HANDOFF_CHECK)/project_$*.log; exit 1; }
	@mv $@.part $@
	@echo "$@"

# $(call handoff_timing,CORNER,SDC,FIGURES) reads a hand-off SDC in sta on the routed netlist and SPEF
handoff_timing = CORNER_LIBS="$(VIEW_LIBS_$(1)) $(MACRO_LIBS)" VIEW_NETLIST=$(abspath $(VIEW_DIR)/$(DESIGN_NAME).v) \
	VIEW_SPEF=$(abspath $(VIEW_DIR)/$(DESIGN_NAME).spef) HANDOFF_SDC=$(abspath $(2)) FIGURES=$(abspath $(3)).part \
	$(STA_EXE) -threads 1 -no_splash -exit flow/check_handoff_sdc.tcl > $(basename $(3)).log 2>&1 \
	|| { tail $(basename $(3)).log; exit 1; }; mv $(3).part $(3)

$(HANDOFF_CHECK)/handoff_%.tsv: $(VIEW_DIR)/$(DESIGN_NAME)_%.sdc
	@$(call handoff_timing,$(call handoff_corner,$*),$<,$@)

handoff_case = --case $(1):$(2)/project_$(1).tsv:$(2)/handoff_$(1).tsv:$(2)/handoff_$(1).log:$(abspath $(3))

.PHONY: handoff-sdc-check handoff-sdc-check-test
handoff-sdc-check:
	@for case in $(HANDOFF_CASES); do test -f $(HANDOFF_CHECK)/project_$$case.tsv || { echo "no figures of the project's SDC for $$case: make views"; exit 1; }; done
	@rm -f $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK)/handoff_$(case).tsv)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK)/handoff_$(case).tsv \
		-o $(VIEW_DIR)/$(DESIGN_NAME)_$(case).sdc)
	@$(PYTHON) scripts/compare_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) --summary $(HANDOFF_CHECK)/summary.tsv \
		$(foreach case,$(HANDOFF_CASES),$(call handoff_case,$(case),$(HANDOFF_CHECK),$(VIEW_DIR)/$(DESIGN_NAME)_$(case).sdc))

# the check must fail on a hand-off SDC whose input delay at pix_in_* is 20 ps longer
HANDOFF_TEST := $(HANDOFF_CHECK)/test
handoff-sdc-check-test:
	@test -f $(HANDOFF_CHECK)/project_func_SS_aged.tsv || { echo "no figures of the project's SDC for func_SS_aged: make views"; exit 1; }
	@mkdir -p $(HANDOFF_TEST)
	@$(PYTHON) tests/cases/handoff_delay_changed.py $(VIEW_DIR)/$(DESIGN_NAME)_func_SS_aged.sdc $(HANDOFF_TEST)/$(DESIGN_NAME)_func_SS_aged.sdc
	@cp $(HANDOFF_CHECK)/project_func_SS_aged.tsv $(HANDOFF_TEST)/
	@$(call handoff_timing,SS_aged,$(HANDOFF_TEST)/$(DESIGN_NAME)_func_SS_aged.sdc,$(HANDOFF_TEST)/handoff_func_SS_aged.tsv)
	@if $(PYTHON) scripts/compare_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) \
		$(call handoff_case,func_SS_aged,$(HANDOFF_TEST),$(HANDOFF_TEST)/$(DESIGN_NAME)_func_SS_aged.sdc) > $(HANDOFF_TEST)/compare.log; then \
		echo "tests/cases/handoff_delay_changed.py: the hand-off SDC check passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/handoff_delay_changed.py,$(HANDOFF_TEST)/compare.log,^FAIL: func_SS_aged: setup from pix_in_); \
	fi

.PHONY: views views-update views-check views-check-test
views: final
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR)
	FINAL_ODB=$(abspath $(RESULTS)/6_final.odb) FINAL_SPEF=$(abspath $(RESULTS)/6_final.spef) VIEW_DIR=$(abspath $(VIEW_DIR)) \
		$(PNR_COMMAND) flow/handoff_views.tcl > $(VIEW_DIR)/views.log 2>&1 || { tail $(VIEW_DIR)/views.log; exit 1; }
	$(call timing_model,SS_aged,func,$(DESIGN_NAME)_SS_aged)
	$(call timing_model,TT,func,$(DESIGN_NAME)_TT)
	$(call timing_model,FF,func,$(DESIGN_NAME)_FF)
	$(call timing_model,SS_aged,shift,$(DESIGN_NAME)_shift_SS_aged)
	$(call timing_model,FF,shift,$(DESIGN_NAME)_shift_FF)
	cp $(FINAL_GDS) $(VIEW_DIR)/
	@mkdir -p $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_SDCS)
	$(PYTHON) scripts/write_scan_view.py --chains $(RESULTS)/scan_chains.json \
		--json $(VIEW_DIR)/$(DESIGN_NAME)_scan.json --stil $(VIEW_DIR)/$(DESIGN_NAME)_scan.stil
	$(PYTHON) scripts/write_pin_table.py --lef $(VIEW_DIR)/$(DESIGN_NAME).lef --out $(VIEW_DIR)/$(DESIGN_NAME)_pins.rst
	@ls $(VIEW_DIR)

# the abstract, the Liberty models, the hand-off SDCs and the pin table are kept in the project, and the sign-off compares them
views-update: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME)_pins.rst \
		$(addprefix $(VIEW_DIR)/,$(addsuffix .lib,$(MODEL_NAMES))) $(HANDOFF_SDCS) $(COMMITTED_VIEWS)/

# the Liberty models against flat timing of the routed block with its SPEF, one corner a session
MODEL_CHECK := $(VIEW_DIR)/check
MODEL_CHECK_SLEWS := 15 40
MODEL_CHECK_TOLERANCE := 2.0
# a mode's models and check reports are named by the corner, with the mode in front unless it is func
model_tag = $(if $(filter func,$(2)),$(1),$(2)_$(1))

# $(call model_check,CORNER,SIDE,MODEL,FOLDER,SLEW,MODE) times the port paths of MODE flat or through MODEL
model_check = CHECK_SIDE=$(2) CORNER_LIBS="$(VIEW_LIBS_$(1)) $(MACRO_LIBS)" MODEL_LIB=$(abspath $(3)) \
	FINAL_ODB=$(abspath $(RESULTS)/6_final.odb) FINAL_SPEF=$(abspath $(VIEW_DIR)/$(DESIGN_NAME).spef) \
	ELECTRICAL_SDC=$(abspath constraints/$(DESIGN_NAME)_electrical.sdc) CHECK_SLEW=$(5) CHECK_DIR=$(abspath $(4)) \
	CHECK_MODE=$(6) CHECK_SDC=$(abspath constraints/$(DESIGN_NAME)_$(6).sdc) \
	CHECK_REPORT=$(abspath $(4))/$(2)_$(call model_tag,$(1),$(6))_$(5).tsv $(PNR_COMMAND) flow/check_timing_model.tcl \
	> $(4)/$(2)_$(call model_tag,$(1),$(6))_$(5).log 2>&1 || { tail $(4)/$(2)_$(call model_tag,$(1),$(6))_$(5).log; exit 1; }

# $(call check_corner,CORNER,SLEW,MODE) times one corner of a mode at one input transition both ways
define check_corner
@$(call model_check,$(1),flat,,$(MODEL_CHECK),$(2),$(3))
@$(call model_check,$(1),model,$(VIEW_DIR)/$(DESIGN_NAME)_$(call model_tag,$(1),$(3)).lib,$(MODEL_CHECK),$(2),$(3))

endef

MODEL_CHECKS := $(foreach corner,$(VIEW_CORNERS),func:$(corner)) $(foreach corner,$(SHIFT_MODEL_CORNERS),shift:$(corner))
check_mode = $(firstword $(subst :, ,$(1)))
check_corner_name = $(lastword $(subst :, ,$(1)))
model_pair = --corner $(1)@$(2)ps:$(MODEL_CHECK)/flat_$(1)_$(2).tsv:$(MODEL_CHECK)/model_$(1)_$(2).tsv

views-check:
	@for name in $(MODEL_NAMES); do test -f $(VIEW_DIR)/$$name.lib || { echo "no model $$name.lib: make views"; exit 1; }; done
	@mkdir -p $(MODEL_CHECK)
	$(foreach entry,$(MODEL_CHECKS),$(foreach slew,$(MODEL_CHECK_SLEWS),\
		$(call check_corner,$(call check_corner_name,$(entry)),$(slew),$(call check_mode,$(entry)))))
	@$(PYTHON) scripts/compare_timing_models.py --tolerance $(MODEL_CHECK_TOLERANCE) --summary $(MODEL_CHECK)/summary.tsv \
		$(foreach entry,$(MODEL_CHECKS),$(foreach slew,$(MODEL_CHECK_SLEWS),\
		$(call model_pair,$(call model_tag,$(call check_corner_name,$(entry)),$(call check_mode,$(entry))),$(slew))))

# setup and hold at the lock-up latches in shift, one corner a session and three sessions at once
SHIFT_SDC := constraints/$(DESIGN_NAME)_shift.sdc
SHIFT_PATH_DIR := $(FLOW_BUILD)/shift_paths
SHIFT_PATH_RUN ?= $(shell git rev-parse --short HEAD)
# $(call shift_paths,CORNER,FOLDER,SDC) times the chain crossings of the routed layout at one corner
shift_paths = CORNER_NAME=$(1) CORNER_LIBS="$(VIEW_LIBS_$(1)) $(MACRO_LIBS)" FINAL_ODB=$(abspath $(RESULTS)/6_final.odb) \
	FINAL_SPEF=$(abspath $(RESULTS)/6_final.spef) SHIFT_SDC=$(abspath $(3)) SHIFT_PATH_TSV=$(abspath $(2))/$(1).tsv \
	SHIFT_OTHER_TSV=$(abspath $(2))/$(1)_other.tsv SHIFT_PATH_REPORT=$(abspath $(2))/$(1).rpt \
	$(PNR_EXE) -threads 1 -no_splash -exit flow/shift_paths.tcl > $(2)/$(1).log 2>&1

# $(call shift_path_corners,FOLDER,SDC) runs every corner side by side and fails if any of them fails
define shift_path_corners
	@mkdir -p $(1)
	@rm -f $(1)/*.tsv
	@pids=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call shift_paths,$(corner),$(1),$(2)) & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(VIEW_CORNERS); do tail -1 $(1)/$$corner.log; done; exit $$status
endef

.PHONY: shift-paths shift-paths-test
shift-paths: final
	$(call shift_path_corners,$(SHIFT_PATH_DIR),$(SHIFT_SDC))
	@$(PYTHON) scripts/shift_path_table.py --run "$(SHIFT_PATH_RUN)" --chains $(SCAN_CHAINS) --out $(SHIFT_PATH_DIR)/shift_paths.rst \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(SHIFT_PATH_DIR)/$(corner).tsv:$(SHIFT_PATH_DIR)/$(corner)_other.tsv)

# the run must fail on constraints that give the ring_clk port another clock name
shift-paths-test:
	@mkdir -p $(SHIFT_PATH_DIR)/test
	@sed -e 's/-name ring_clk/-name tester_clk/' -e 's/at_mean_arrival ring_clk/at_mean_arrival tester_clk/' \
		-e 's|\[file dirname \[info script\]\]|$(abspath constraints)|' $(SHIFT_SDC) > $(SHIFT_PATH_DIR)/test/renamed_clock.sdc
	@if $(call shift_paths,SS_aged,$(SHIFT_PATH_DIR)/test,$(SHIFT_PATH_DIR)/test/renamed_clock.sdc); then \
		echo "renamed_clock.sdc: the shift path run passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,renamed_clock.sdc,$(SHIFT_PATH_DIR)/test/SS_aged.log,^Error: .*runs from tester_clk); \
	fi

# the check must fail on a model whose setup arc at pix_in_valid is 20 ps longer
views-check-test:
	@test -f $(VIEW_DIR)/$(DESIGN_NAME)_SS_aged.lib || { echo "no model at SS_aged: make views"; exit 1; }
	@mkdir -p $(MODEL_CHECK)/test
	@$(PYTHON) tests/cases/model_arc_changed.py $(VIEW_DIR)/$(DESIGN_NAME)_SS_aged.lib $(MODEL_CHECK)/test/$(DESIGN_NAME)_SS_aged.lib
	@$(call model_check,SS_aged,flat,,$(MODEL_CHECK)/test,15,func)
	@$(call model_check,SS_aged,model,$(MODEL_CHECK)/test/$(DESIGN_NAME)_SS_aged.lib,$(MODEL_CHECK)/test,15,func)
	@if $(PYTHON) scripts/compare_timing_models.py --tolerance $(MODEL_CHECK_TOLERANCE) \
		--corner SS_aged:$(MODEL_CHECK)/test/flat_SS_aged_15.tsv:$(MODEL_CHECK)/test/model_SS_aged_15.tsv > $(MODEL_CHECK)/test/compare.log; then \
		echo "tests/cases/model_arc_changed.py: the model check passed, but it must fail"; exit 1; \
	else \
		$(call expect_failure,tests/cases/model_arc_changed.py,$(MODEL_CHECK)/test/compare.log,^FAIL: SS_aged: setup slack from input pix_in_valid); \
	fi
