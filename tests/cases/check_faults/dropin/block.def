VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ram_a.u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) FN ;
    - u_ram_b.u_macro fakeram7_256x32 + FIXED ( 40000 2160 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 30000 50220 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 50220 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 3792 59500 ) N
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 3792 500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 5968 59500 ) N
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 5968 500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30012 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20076 42 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20268 42 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 79958 30012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40140 59958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_inv A ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_inv Y ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
