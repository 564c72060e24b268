VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97570 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_fft.u_delay1.u_ram_a0.u_macro fakeram7_256x32 + FIXED ( 10000 10000 ) N ;
    - u_inv INVx1_ASAP7_75t_L ;
    - u_flop SDFHx1_ASAP7_75t_R ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
