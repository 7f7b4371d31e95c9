VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
END PINS
COMPONENTS 27 ;
    - core_early DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - tx_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - core_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
    - core_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 6000 30000 ) N ;
    - core_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 7000 30000 ) N ;
    - core_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 8000 30000 ) N ;
    - core_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 9000 30000 ) N ;
    - core_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - core_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 11000 30000 ) N ;
    - core_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - core_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 13000 30000 ) N ;
    - core_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 14000 30000 ) N ;
    - core_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 15000 30000 ) N ;
    - core_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 16000 30000 ) N ;
    - core_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 17000 30000 ) N ;
    - core_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 18000 30000 ) N ;
    - core_delay_14 BUFx2_ASAP7_75t_R + PLACED ( 19000 30000 ) N ;
    - core_delay_15 BUFx2_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - core_delay_16 BUFx2_ASAP7_75t_R + PLACED ( 21000 30000 ) N ;
    - core_delay_17 BUFx2_ASAP7_75t_R + PLACED ( 22000 30000 ) N ;
    - core_delay_18 BUFx2_ASAP7_75t_R + PLACED ( 23000 30000 ) N ;
    - core_delay_19 BUFx2_ASAP7_75t_R + PLACED ( 24000 30000 ) N ;
    - core_delay_20 BUFx2_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
    - core_delay_21 BUFx2_ASAP7_75t_R + PLACED ( 26000 30000 ) N ;
    - core_delay_22 BUFx2_ASAP7_75t_R + PLACED ( 27000 30000 ) N ;
    - core_delay_23 BUFx2_ASAP7_75t_R + PLACED ( 28000 30000 ) N ;
    - core_late DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
NETS 26 ;
    - core_clk ( PIN core_clk ) ( core_early CLK ) ( core_delay_0 A ) ;
    - core_delay_net_1 ( core_delay_0 Y ) ( core_delay_1 A ) ;
    - core_delay_net_2 ( core_delay_1 Y ) ( core_delay_2 A ) ;
    - core_delay_net_3 ( core_delay_2 Y ) ( core_delay_3 A ) ;
    - core_delay_net_4 ( core_delay_3 Y ) ( core_delay_4 A ) ;
    - core_delay_net_5 ( core_delay_4 Y ) ( core_delay_5 A ) ;
    - core_delay_net_6 ( core_delay_5 Y ) ( core_delay_6 A ) ;
    - core_delay_net_7 ( core_delay_6 Y ) ( core_delay_7 A ) ;
    - core_delay_net_8 ( core_delay_7 Y ) ( core_delay_8 A ) ;
    - core_delay_net_9 ( core_delay_8 Y ) ( core_delay_9 A ) ;
    - core_delay_net_10 ( core_delay_9 Y ) ( core_delay_10 A ) ;
    - core_delay_net_11 ( core_delay_10 Y ) ( core_delay_11 A ) ;
    - core_delay_net_12 ( core_delay_11 Y ) ( core_delay_12 A ) ;
    - core_delay_net_13 ( core_delay_12 Y ) ( core_delay_13 A ) ;
    - core_delay_net_14 ( core_delay_13 Y ) ( core_delay_14 A ) ;
    - core_delay_net_15 ( core_delay_14 Y ) ( core_delay_15 A ) ;
    - core_delay_net_16 ( core_delay_15 Y ) ( core_delay_16 A ) ;
    - core_delay_net_17 ( core_delay_16 Y ) ( core_delay_17 A ) ;
    - core_delay_net_18 ( core_delay_17 Y ) ( core_delay_18 A ) ;
    - core_delay_net_19 ( core_delay_18 Y ) ( core_delay_19 A ) ;
    - core_delay_net_20 ( core_delay_19 Y ) ( core_delay_20 A ) ;
    - core_delay_net_21 ( core_delay_20 Y ) ( core_delay_21 A ) ;
    - core_delay_net_22 ( core_delay_21 Y ) ( core_delay_22 A ) ;
    - core_delay_net_23 ( core_delay_22 Y ) ( core_delay_23 A ) ;
    - core_late_clock ( core_delay_23 Y ) ( core_late CLK ) ;
    - tx_clk ( PIN tx_clk ) ( tx_flop CLK ) ;
END NETS
END DESIGN
