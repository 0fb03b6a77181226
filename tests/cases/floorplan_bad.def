VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natal_cnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 21060 90000 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 101890 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 4160 4160 ) N ;
    - u_splat.g_slot\[0\].g_par\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 60000 4160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 95000 ) N ;
END COMPONENTS
PINS 4 ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 104320 52000 ) N ;
    - pix_out_valid + NET pix_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -35 -16 ) ( 35 16 )
        + FIXED ( 104320 52000 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 10000 104320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 90000 104320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 1000 + SHAPE STRIPE ( 50000 2160 ) ( 50000 102160 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - net1 ( u_flop D ) ( u_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
