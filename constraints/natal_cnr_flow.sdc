# scan_en is left free here, so that the flow also times and repairs the shift paths
source [file join [file dirname [info script]] natal_cnr_func_common.sdc]

# scan_en changes only at the 10 ns shift period, eleven pix_clk periods, so its paths get that long
set_multicycle_path -setup 11 -from [get_ports scan_en]
# scan_en changes only at the 10 ns shift period, so hold stays on the launching edge
set_multicycle_path -hold 10 -from [get_ports scan_en]

# clock domain crossings
# Every functional path between the clocks ends at a synchronizer or at a register that loads only after a
# synchronized request, and the chain behind a lock-up latch is timed in shift, where one tester clock drives
# both ports. Each crossing is therefore bounded by one period of its capture clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# bounded by one ring_clk period, for the same reason
set_max_delay 20000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# the clocks have no fixed phase at their functional periods, so hold between them has no meaning here
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# the clocks have no fixed phase at their functional periods, so hold between them has no meaning here
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
