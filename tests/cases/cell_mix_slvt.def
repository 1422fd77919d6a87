VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uop_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) FS ;
    - gate_2 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) FS ;
    - gate_3 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 4000 0 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
