set constraints_dir [file dirname [info script]]

# pix_clk
create_clock -name pix_clk -period 909 [get_ports pix_clk]
set_clock_uncertainty -setup 27.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source [file join $constraints_dir natal_cnr_electrical.sdc]
source /opt/signoff/sdc.tcl

# pixel interface
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 364 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_y* pix_in_cb* pix_in_cr*}]
set_input_delay {*}$outside -min 0 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_y* pix_in_cb* pix_in_cr*}]
set_output_delay {*}$outside -max 455 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0 [get_ports pix_out_*]

# scan ports against pix_clk, at a quarter of the period as in shift
set_input_delay {*}$outside -max 227 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 227 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ring interface
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 9000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 9000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# asynchronous resets
# pix_rst_n is asserted asynchronously and enters through u_pix_rst_sync, so it is bounded by one pix_clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n has no timing relation to pix_clk, so it has no hold check
set_false_path -hold -from [get_ports pix_rst_n]
# ring_rst_n is asserted asynchronously and enters through u_ring_rst_sync, so it is bounded by one ring_clk period
set_max_delay 20000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no timing relation to ring_clk, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]
