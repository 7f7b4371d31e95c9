VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7370 BY 1 STEP 54 0 ;
PINS 3 ;
    - fab_tx_data[0] + NET fab_tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 5012 40 ) N ;
    - rx_data[40] + NET rx_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 10012 40 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -40 -12 ) ( 40 12 )
        + PLACED ( 40 100012 ) N ;
END PINS
NETS 3 ;
    - fab_tx_data[0] ( PIN fab_tx_data[0] ) + USE SIGNAL ;
    - rx_data[40] ( PIN rx_data[40] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
END NETS
END DESIGN
