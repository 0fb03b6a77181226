export DESIGN_NAME = natal_cnr
export DESIGN_NICKNAME = natal_cnr
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesis runs ahead of the flow, which only copies its netlist
export SYNTH_NETLIST_FILES = $(NATAL_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/natal_cnr_flow.sdc
export NATAL_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(sort $(wildcard $(NATAL_AGED_DIR)/*.lib*)) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# make core-size sizes the core for 54% utilization at 1.6:1 and snaps it to whole sites and rows
export CORE_WIDTH = 265.464
export CORE_HEIGHT = 166.05
export CORE_MARGIN = 2.16
# die and core by bc, stopping on anything that is not a number
natal_sum = $(if $(1),$(or $(shell echo "$(1)" | bc 2>/dev/null | grep -E '^[0-9]*\.?[0-9]+$$'),$(error flow/config.mk: bc gave no number for "$(1)": is bc installed, and are CORE_WIDTH, CORE_HEIGHT and CORE_MARGIN numbers?)))
export DIE_AREA = 0 0 $(call natal_sum,$(CORE_WIDTH) + 2 * $(CORE_MARGIN)) $(call natal_sum,$(CORE_HEIGHT) + 2 * $(CORE_MARGIN))
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(call natal_sum,$(CORE_WIDTH) + $(CORE_MARGIN)) $(call natal_sum,$(CORE_HEIGHT) + $(CORE_MARGIN))
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
# scan swap, with the router's crosstalk cures off: the specification sets no crosstalk or noise limit
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/tools/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MACRO_PLACE_HALO = 0.5 0.5
export NATAL_CHANNEL = 16.2
export NATAL_MIN_CHANNEL = 15.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
# the M9 pitch trades vertical routing tracks against static drop
export NATAL_M9_PITCH = 10.0

# placement
# repairs keep INVx1 out of their choice, since they built two of them where one buffer serves (22,432
# INVx1 from global placement on R12); synthesis still maps to INVx1
override DONT_USE_CELLS += INVx1_ASAP7_75t_*
# the chains are stitched by location once the first global placement is known, and the spare
# groups then go on a grid over the core
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export NATAL_SPARE_COLUMNS = 21
export NATAL_SPARE_ROWS = 13
# nets of many loads get a buffer tree before the design repair, which would chain its buffers
# (flow/high_fanout_trees.tcl): more than four buffers' worth of loads at the fanout limit of 24, and
# groups of 20 to leave the repair room
export PRE_RESIZE_TCL = $(FLOW_DIR)/high_fanout_trees.tcl
export NATAL_TREE_MIN_LOADS = 96
export NATAL_TREE_GROUP = 20
export NATAL_TREE_CELL = BUFx4f_ASAP7_75t_R
export POST_RESIZE_TCL = $(PROJECT_DIR)/tools/place_repair.tcl
export PLACE_DENSITY = 0.62
# Global placement weights nets by timing but keeps none of its own repairs. Those hold every data net to
# 0.625 of the slew limit, 50 ps against the specification's 80 ps, which no limit asks for. Placed without
# the weights, the shared filter's layout left the grid store's read data 491 ps short at the corner cache,
# and the setup repair inserted 11,170 buffers (R15); with them it starts at -702 ps on fewer ends and
# inserts 155 (R16). Slew, capacitance and fanout are repaired to the limits after placement, and setup
# after them.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree and repair
# the root is at most a BUFx6f, since the port's BUFx2 driver must hold the 50 ps edge into its input
# pin, and a BUFx12f root left 53 ps there
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -max_slew 40 -max_skew 40 \
	-root_buf BUFx6f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold keeps 6 ps on estimated wires for flat timing at the top, which can take 4 to 6 ps of hold inside a
# block on this kit. The estimates read fast-corner hold up to 5 ps better than extraction, and make eco
# mends those ends.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# routing and reports
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
