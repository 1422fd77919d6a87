VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uop_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) FS ;
    - hold_0 HB4xp67_ASAP7_75t_R + PLACED ( 4000 0 ) FS ;
    - hold_1 HB4xp67_ASAP7_75t_R + PLACED ( 6000 0 ) FS ;
    - gate_0 INVx1_ASAP7_75t_R + PLACED ( 8000 0 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
