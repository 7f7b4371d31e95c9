VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 4 ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 11000 10000 ) N ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 12000 10000 ) N ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
END DESIGN
