VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uop_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_tag_way0.u_macro fakeregfile_64x64 + FIXED ( 10000 0 ) FN ;
    - u_tag_way1.u_macro fakeregfile_64x64 + FIXED ( 15000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - hold_1 HB2xp67_ASAP7_75t_R + PLACED ( 9892 0 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9838 270 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1404 0 ) FS ;
    - gate_0 INVx2_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
    - gate_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2916 0 ) FS ;
    - gate_2 AO32x1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
    - gate_3 BUFx2_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
    - gate_4 OA211x2_ASAP7_75t_R + PLACED ( 4104 0 ) FS ;
    - gate_5 XOR2xp5_ASAP7_75t_SL + PLACED ( 4644 0 ) FS ;
    - hold_0 BUFx2_ASAP7_75t_R + PLACED ( 5184 0 ) FS ;
    - \u_next_line.fetch_address\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 5508 0 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
