# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] natal_cnr_func_common.sdc]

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
