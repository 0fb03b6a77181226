# scan_en is left free here, so that the flow also times and repairs the shift paths
source [file join [file dirname [info script]] natal_cnr_func_common.sdc]

# scan_en changes only at the 10 ns shift period, eleven pix_clk periods, so its paths get that long
set_multicycle_path -setup 11 -from [get_ports scan_en]
# scan_en changes only at the 10 ns shift period, so hold stays on the launching edge
set_multicycle_path -hold 10 -from [get_ports scan_en]
