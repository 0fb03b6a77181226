# natal_cnr func mode at TT, written by make views (flow/handoff_sdc.tcl) from the routed layout
# pix_clk: port delays count from its arrival at u_filter.buf_col_q[0][4]$_DFFE_PP_/CLK, 233.275 ps late (-max) and 197.319 ps early (-min)
# ring_clk: port delays count from its arrival at u_config.commit_bin_offset_q[3]$_DFFE_PP_/CLK, 79.896 ps late (-max) and 67.475 ps early (-min)

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# pix_clk
create_clock -name pix_clk -period 909 [get_ports pix_clk]
set_clock_uncertainty -setup 27.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# ring_clk
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# pixel interface
set_input_delay -clock pix_clk -max 597.275 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_y* pix_in_cb* pix_in_cr*}]
set_input_delay -clock pix_clk -min 197.319 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_y* pix_in_cb* pix_in_cr*}]
set_output_delay -clock pix_clk -max 221.725 [get_ports pix_out_*]
set_output_delay -clock pix_clk -min -197.319 [get_ports pix_out_*]

# scan ports against pix_clk, at a quarter of the period as in shift
set_input_delay -clock pix_clk -max 460.275 [get_ports {scan_en scan_in*}]
set_input_delay -clock pix_clk -min 197.319 [get_ports {scan_en scan_in*}]
set_output_delay -clock pix_clk -max -6.275 [get_ports scan_out*]
set_output_delay -clock pix_clk -min -197.319 [get_ports scan_out*]

# ring interface
set_input_delay -clock ring_clk -max 9079.896 [get_ports ring_in_*]
set_input_delay -clock ring_clk -min 67.475 [get_ports ring_in_*]
set_output_delay -clock ring_clk -max 8920.104 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min -67.475 [get_ports ring_out_*]

# asynchronous resets
# pix_rst_n is asserted asynchronously and enters through u_pix_rst_sync, so it is bounded by one pix_clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n has no timing relation to pix_clk, so it has no hold check
set_false_path -hold -from [get_ports pix_rst_n]
# ring_rst_n is asserted asynchronously and enters through u_ring_rst_sync, so it is bounded by one ring_clk period
set_max_delay 20000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no timing relation to ring_clk, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# Every ring_clk to pix_clk path ends at a synchronizer or at a shadow register that loads only after a
# synchronized request, so it is bounded by one pix_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Every pix_clk to ring_clk path ends at a synchronizer or at the frame count, which loads only after a
# synchronized request, so it is bounded by one ring_clk period.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# clock trees of the routed block
set_propagated_clock [all_clocks]
