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

source [file join [file dirname [info script]] natal_cnr_electrical.sdc]
source /opt/signoff/sdc.tcl

# ports against pix_clk
# The scan ports count from pix_clk alone, whose registers end every chain and start all but one. The
# ring_clk registers are about 230 ps ahead of them at SS_aged, so a budget counted from ring_clk would
# take that much hold from every chain head.
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_en scan_in* pix_in_* pix_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in* pix_in_* pix_rst_n}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out* pix_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* pix_out_*}]

# ports against ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2500 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# registers that load across the clocks
# These scan flops take SI in shift, but the kit's Liberty gives their D pin a check arc with no condition,
# which the case analysis of scan_en does not turn off. Their D checks are disabled here, so that the
# timer does not compare a launch of one clock with a capture of the other on an input that shift never
# samples. The synchronizers' first stages are scan flops for the same reason: in shift scan_en switches
# off their input from the other clock (a check in scripts/scan_chains.py holds the layout to that).
set_disable_timing -from CLK -to D [get_cells {u_config.shadow_* u_config.clear_errors_q* u_config.frame_count_q* *.meta_q*}]
