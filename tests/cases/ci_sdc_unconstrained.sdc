# ring_clk and every port delay are left out, so the ring registers and the outputs have no check
create_clock -name pix_clk -period 909 [get_ports pix_clk]
