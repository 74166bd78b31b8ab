VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stereo_rerender ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 684340 184410 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 12593 BY 1 STEP 54 0 ;
ROW ROW_666 asap7sc7p5t 2160 181980 N DO 12593 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_reorder.u_sram.u_macro fakeram_256x64 + FIXED ( 300000 60000 ) E ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 300012 184410 ) N ;
    - vout_valid + NET vout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 0 92172 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - vout_valid ( PIN vout_valid ) + USE SIGNAL ;
END NETS
END DESIGN
