VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uop_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204320 204320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3703 BY 1 STEP 54 0 ;
ROW ROW_739 asap7sc7p5t 2160 201690 N DO 3703 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_data_way0_half0.u_macro fakeram7_64x256 + FIXED ( 60000 5000 ) N ;
    - u_data_way0_half1.u_macro fakeram7_64x256 + FIXED ( 163910 5000 ) N ;
    - u_data_way1_half0.u_macro fakeram7_64x256 + FIXED ( 60000 52000 ) N ;
    - u_data_way1_half1.u_macro fakeram7_64x256 + FIXED ( 163910 52000 ) N ;
    - u_data_way2_half0.u_macro fakeram7_64x256 + FIXED ( 60000 99000 ) N ;
    - u_data_way2_half1.u_macro fakeram7_64x256 + FIXED ( 163910 99000 ) N ;
    - u_data_way3_half0.u_macro fakeram7_64x256 + FIXED ( 60000 146000 ) N ;
    - u_data_way3_half1.u_macro fakeram7_64x256 + FIXED ( 163910 146000 ) N ;
    - u_tag_way0.u_macro fakeregfile_64x64 + FIXED ( 5000 150000 ) N ;
    - u_tag_way1.u_macro fakeregfile_64x64 + FIXED ( 15000 150000 ) N ;
    - u_tag_way2.u_macro fakeregfile_64x64 + FIXED ( 25000 150000 ) N ;
    - u_tag_way3.u_macro fakeregfile_64x64 + FIXED ( 35000 150000 ) N ;
    - u_bimodal.u_macro fakeram7_256x32 + FIXED ( 150000 100000 ) N ;
    - u_tagged1.u_macro fakeram7_256x32 + FIXED ( 159000 100000 ) N ;
    - u_tagged2.u_macro fakeram7_256x32 + FIXED ( 168000 100000 ) N ;
    - u_tagged3.u_macro fakeram7_256x32 + FIXED ( 177000 100000 ) N ;
    - u_tagged4.u_macro fakeram7_256x32 + FIXED ( 186000 100000 ) N ;
    - u_target0.u_macro fakeram_256x64 + FIXED ( 5000 50000 ) N ;
    - u_target1.u_macro fakeram_256x64 + FIXED ( 25000 50000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 150000 20000 ) N ;
END COMPONENTS
PINS 12 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 100000 204320 ) N ;
    - rename_valid + NET rename_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 100 )
        + PLACED ( 0 100000 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 100 )
        + PLACED ( 0 120000 ) N ;
    - redirect_valid + NET redirect_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 100000 0 ) N ;
    - retire_valid + NET retire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 110000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 20000 204320 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 100000 204320 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 30000 204320 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 101000 204320 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 31000 204320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -24 0 ) ( 24 100 )
        + PLACED ( 60000 204320 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 61000 204320 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
