# natal_cnr shift mode at SS_aged, written by make views (flow/handoff_sdc.tcl) from the routed layout
# pix_clk: port delays count from its arrival at u_slice.cr_lo_q[7][9]$_DFF_P_/CLK, 364.829 ps late (-max) and 308.645 ps early (-min)
# ring_clk: port delays count from its arrival at u_ring.ring_out_data[16]$_SDFF_PP0_/CLK, 130.645 ps late (-max) and 109.853 ps early (-min)

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {pix_rst_n ring_rst_n}]

# tester clock
# One tester clock drives both clock ports in phase at 100 MHz, so the two clocks are timed as
# synchronous. The chain that passes from ring_clk to pix_clk is checked against both trees.
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports pix_out_*]

# design rules
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]
set_max_fanout 24 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ports against pix_clk
# The scan ports count from pix_clk alone, whose registers end every chain and start all but one. The
# ring_clk registers are about 230 ps ahead of them at SS_aged, so a budget counted from ring_clk would
# take that much hold from every chain head.
set_input_delay -clock pix_clk -max 2864.829 [get_ports {scan_en scan_in* pix_in_* pix_rst_n}]
set_input_delay -clock pix_clk -min 308.645 [get_ports {scan_en scan_in* pix_in_* pix_rst_n}]
set_output_delay -clock pix_clk -max 2135.171 [get_ports {scan_out* pix_out_*}]
set_output_delay -clock pix_clk -min -308.645 [get_ports {scan_out* pix_out_*}]

# ports against ring_clk
set_input_delay -clock ring_clk -max 2630.645 [get_ports {ring_in_* ring_rst_n}]
set_input_delay -clock ring_clk -min 109.853 [get_ports {ring_in_* ring_rst_n}]
set_output_delay -clock ring_clk -max 2369.355 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min -109.853 [get_ports ring_out_*]

# registers that load across the clocks
# These scan flops take SI in shift, but the kit's Liberty gives their D pin a check arc with no condition,
# which the case analysis of scan_en does not turn off. Their D checks are disabled here, so that the
# timer does not compare a launch of one clock with a capture of the other on an input that shift never
# samples. The synchronizers' first stages are scan flops for the same reason: in shift scan_en switches
# off their input from the other clock (a check in scripts/scan_chains.py holds the layout to that).
set_disable_timing -from CLK -to D [get_cells {u_config.shadow_* u_config.clear_errors_q* u_config.frame_count_q* *.meta_q*}]

# clock trees of the routed block
set_propagated_clock [all_clocks]
