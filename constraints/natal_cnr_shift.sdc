# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# both clocks run in phase at 100 MHz while shifting
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] natal_cnr_electrical.sdc]
source /opt/signoff/sdc.tcl

# scan and data ports against pix_clk
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_en scan_in* pix_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in* pix_in_*}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out* pix_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* pix_out_*}]

# scan and data ports against ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2500 -add_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
set_input_delay {*}$outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 2500 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# clock domain crossings
# functional crossings still pass only through synchronizers while shifting, so they are bounded by one period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# functional crossings still pass only through synchronizers while shifting, so they are bounded by one period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# the two clock trees are not balanced against each other, so hold between them is left to the synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# the two clock trees are not balanced against each other, so hold between them is left to the synchronizers
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# asynchronous resets
# pix_rst_n is asserted asynchronously and enters through u_pix_rst_sync, so it is bounded by one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n has no timing relation to pix_clk, so it has no hold check
set_false_path -hold -from [get_ports pix_rst_n]
# ring_rst_n is asserted asynchronously and enters through u_ring_rst_sync, so it is bounded by one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no timing relation to ring_clk, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]
