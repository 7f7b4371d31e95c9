VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 479520 239760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8840 BY 1 STEP 54 0 ;
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 119880 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
