VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7370 BY 1 STEP 54 0 ;
ROW ROW_NOTCH asap7sc7p5t 300000 150120 N DO 100 BY 1 STEP 54 0 ;
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 100000 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
