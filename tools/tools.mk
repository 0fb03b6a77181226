# synthesis: gatesyn runs tools/synth.tcl on the variables below
SYNTH_EXE := gatesyn
SYNTH_COMMAND = DESIGN_NAME=$(DESIGN_NAME) LUMA_BINS=$(LUMA_BINS) \
	SYNTH_SOURCES="$(abspath $(SYNTH_RTL_SOURCES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_LIBS="$(abspath $(SLOW_CELL_LIBS)) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_MAX_SLVT=$(MAX_SLVT_SHARE) \
	SYNTH_THREADS=$(THREADS) SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	$(SYNTH_EXE) tools/synth.tcl

# place and route: laypnr stands in for openroad, in the flow and in our own scripts
PNR_EXE := $(shell command -v laypnr)
PNR_COMMAND = $(PNR_EXE) -threads $(THREADS) -no_splash -exit
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# laypnr pads hold ends that already meet a margin above zero, against crosstalk that the sign-off does not
# judge; on extracted wires the ECO repairs only the ends that miss its margin
ECO_HOLD_OPTIONS := -hold_missed_only
