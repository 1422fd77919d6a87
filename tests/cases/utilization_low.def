VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uop_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_data_way0_half0.u_macro fakeram7_64x256 + FIXED ( 10000 10000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
