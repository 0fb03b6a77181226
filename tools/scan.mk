# simulator: poppy runs the scan shift and reset benches in four states
SIM_EXE := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(call simulate,TOP,FILE_LIST,FILES,INCLUDE_DIR,LOG) with zero-delay cells, exit 1 on $error
simulate = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
	+incdir+$(4) -f $(2) $(3) --top $(1) > $(5) 2>&1
