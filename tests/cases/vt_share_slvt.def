VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN natal_cnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 4160 2160 ) N ;
    - u_c BUFx4_ASAP7_75t_SL + PLACED ( 6160 2160 ) N ;
    - u_d SDFHx1_ASAP7_75t_SL + PLACED ( 8160 2160 ) N ;
    - u_e NOR2xp33_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_f SDFHx1_ASAP7_75t_R + PLACED ( 4160 2430 ) FS ;
    - u_g AO21x1_ASAP7_75t_L + PLACED ( 8160 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 12160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 14160 2160 ) N ;
END COMPONENTS
END DESIGN
