VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natal_cnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_pix_clk BUFx4_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - clkbuf_1_0_pix_clk BUFx12f_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - clkbuf_1_1_pix_clk BUFx12f_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - u_flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 20000 ) N ;
    - u_flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - u_flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 48000 20000 ) N ;
    - u_flop_d DFFHQNx1_ASAP7_75t_R + PLACED ( 52000 20000 ) N ;
    - clkbuf_0_ring_clk BUFx4_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - u_flop_e DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 30000 60000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 20000 60000 ) N ;
END PINS
NETS 6 ;
    - pix_clk ( PIN pix_clk ) ( clkbuf_0_pix_clk A ) + USE CLOCK
      + ROUTED M5 ( 30000 60000 ) ( * 50100 ) M5_M4
      NEW M4 ( 30000 50100 ) ( 30100 * ) ;
    - clknet_0_pix_clk ( clkbuf_0_pix_clk Y ) ( clkbuf_1_0_pix_clk A ) ( clkbuf_1_1_pix_clk A ) + USE CLOCK
      + ROUTED M3 ( 30100 50100 ) ( * 30100 ) M3_M2
      NEW M2 ( 10100 30100 ) ( 50100 * )
      NEW M5 ( 30100 50100 ) ( * 49000 ) ;
    - clknet_1_0_pix_clk ( clkbuf_1_0_pix_clk Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) + USE CLOCK
      + ROUTED M5 ( 8100 30100 ) ( * 20100 )
      NEW M4 ( 8100 30100 ) ( 12100 * ) ;
    - clknet_1_1_pix_clk ( clkbuf_1_1_pix_clk Y ) ( u_flop_c CLK ) ( u_flop_d CLK ) + USE CLOCK
      + ROUTED M2 ( 48100 20100 ) ( 52100 * ) ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK
      + ROUTED M5 ( 20000 60000 ) ( * 50100 ) ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk Y ) ( u_flop_e CLK ) + USE CLOCK
      + ROUTED M5 ( 20100 50100 ) ( * 40100 ) ;
END NETS
END DESIGN
