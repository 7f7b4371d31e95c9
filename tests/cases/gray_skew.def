VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isl_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 2 ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
END PINS
COMPONENTS 38 ;
    - u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
    - u_rx_path.lane\[0\].u_rx_eb.write_sync\[0\].u_sync.stage_0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
    - u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 8000 ) N ;
    - u_rx_path.lane\[0\].u_rx_eb.write_sync\[1\].u_sync.stage_0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 8000 ) N ;
    - u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 11000 ) N ;
    - u_rx_path.lane\[0\].u_rx_eb.write_sync\[2\].u_sync.stage_0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 11000 ) N ;
    - u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 14000 ) N ;
    - u_rx_path.lane\[0\].u_rx_eb.write_sync\[3\].u_sync.stage_0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 14000 ) N ;
    - gray_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - gray_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 13000 40000 ) N ;
    - gray_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
    - gray_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 15000 40000 ) N ;
    - gray_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 16000 40000 ) N ;
    - gray_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 17000 40000 ) N ;
    - gray_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 18000 40000 ) N ;
    - gray_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 19000 40000 ) N ;
    - gray_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - gray_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 21000 40000 ) N ;
    - gray_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 22000 40000 ) N ;
    - gray_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 23000 40000 ) N ;
    - gray_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 24000 40000 ) N ;
    - gray_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 25000 40000 ) N ;
    - gray_delay_14 BUFx2_ASAP7_75t_R + PLACED ( 26000 40000 ) N ;
    - gray_delay_15 BUFx2_ASAP7_75t_R + PLACED ( 27000 40000 ) N ;
    - gray_delay_16 BUFx2_ASAP7_75t_R + PLACED ( 28000 40000 ) N ;
    - gray_delay_17 BUFx2_ASAP7_75t_R + PLACED ( 29000 40000 ) N ;
    - gray_delay_18 BUFx2_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - gray_delay_19 BUFx2_ASAP7_75t_R + PLACED ( 31000 40000 ) N ;
    - gray_delay_20 BUFx2_ASAP7_75t_R + PLACED ( 32000 40000 ) N ;
    - gray_delay_21 BUFx2_ASAP7_75t_R + PLACED ( 33000 40000 ) N ;
    - gray_delay_22 BUFx2_ASAP7_75t_R + PLACED ( 34000 40000 ) N ;
    - gray_delay_23 BUFx2_ASAP7_75t_R + PLACED ( 35000 40000 ) N ;
    - gray_delay_24 BUFx2_ASAP7_75t_R + PLACED ( 36000 40000 ) N ;
    - gray_delay_25 BUFx2_ASAP7_75t_R + PLACED ( 37000 40000 ) N ;
    - gray_delay_26 BUFx2_ASAP7_75t_R + PLACED ( 38000 40000 ) N ;
    - gray_delay_27 BUFx2_ASAP7_75t_R + PLACED ( 39000 40000 ) N ;
    - gray_delay_28 BUFx2_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - gray_delay_29 BUFx2_ASAP7_75t_R + PLACED ( 41000 40000 ) N ;
END COMPONENTS
NETS 36 ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[0\]$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[1\]$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[2\]$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[3\]$_DFF_P_ CLK ) ;
    - core_clk ( PIN core_clk ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[0\].u_sync.stage_0$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[1\].u_sync.stage_0$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[2\].u_sync.stage_0$_DFF_P_ CLK ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[3\].u_sync.stage_0$_DFF_P_ CLK ) ;
    - gray_0 ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[0\]$_DFF_P_ QN ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[0\]$_DFF_P_ D ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[0\].u_sync.stage_0$_DFF_P_ D ) ;
    - gray_1 ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[1\]$_DFF_P_ QN ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[1\]$_DFF_P_ D ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[1\].u_sync.stage_0$_DFF_P_ D ) ;
    - gray_2 ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[2\]$_DFF_P_ QN ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[2\]$_DFF_P_ D ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[2\].u_sync.stage_0$_DFF_P_ D ) ;
    - gray_3_loop ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[3\]$_DFF_P_ QN ) ( u_rx_path.lane\[0\].u_rx_lane.write_pointer_gray\[3\]$_DFF_P_ D ) ( gray_delay_0 A ) ;
    - gray_delay_net_1 ( gray_delay_0 Y ) ( gray_delay_1 A ) ;
    - gray_delay_net_2 ( gray_delay_1 Y ) ( gray_delay_2 A ) ;
    - gray_delay_net_3 ( gray_delay_2 Y ) ( gray_delay_3 A ) ;
    - gray_delay_net_4 ( gray_delay_3 Y ) ( gray_delay_4 A ) ;
    - gray_delay_net_5 ( gray_delay_4 Y ) ( gray_delay_5 A ) ;
    - gray_delay_net_6 ( gray_delay_5 Y ) ( gray_delay_6 A ) ;
    - gray_delay_net_7 ( gray_delay_6 Y ) ( gray_delay_7 A ) ;
    - gray_delay_net_8 ( gray_delay_7 Y ) ( gray_delay_8 A ) ;
    - gray_delay_net_9 ( gray_delay_8 Y ) ( gray_delay_9 A ) ;
    - gray_delay_net_10 ( gray_delay_9 Y ) ( gray_delay_10 A ) ;
    - gray_delay_net_11 ( gray_delay_10 Y ) ( gray_delay_11 A ) ;
    - gray_delay_net_12 ( gray_delay_11 Y ) ( gray_delay_12 A ) ;
    - gray_delay_net_13 ( gray_delay_12 Y ) ( gray_delay_13 A ) ;
    - gray_delay_net_14 ( gray_delay_13 Y ) ( gray_delay_14 A ) ;
    - gray_delay_net_15 ( gray_delay_14 Y ) ( gray_delay_15 A ) ;
    - gray_delay_net_16 ( gray_delay_15 Y ) ( gray_delay_16 A ) ;
    - gray_delay_net_17 ( gray_delay_16 Y ) ( gray_delay_17 A ) ;
    - gray_delay_net_18 ( gray_delay_17 Y ) ( gray_delay_18 A ) ;
    - gray_delay_net_19 ( gray_delay_18 Y ) ( gray_delay_19 A ) ;
    - gray_delay_net_20 ( gray_delay_19 Y ) ( gray_delay_20 A ) ;
    - gray_delay_net_21 ( gray_delay_20 Y ) ( gray_delay_21 A ) ;
    - gray_delay_net_22 ( gray_delay_21 Y ) ( gray_delay_22 A ) ;
    - gray_delay_net_23 ( gray_delay_22 Y ) ( gray_delay_23 A ) ;
    - gray_delay_net_24 ( gray_delay_23 Y ) ( gray_delay_24 A ) ;
    - gray_delay_net_25 ( gray_delay_24 Y ) ( gray_delay_25 A ) ;
    - gray_delay_net_26 ( gray_delay_25 Y ) ( gray_delay_26 A ) ;
    - gray_delay_net_27 ( gray_delay_26 Y ) ( gray_delay_27 A ) ;
    - gray_delay_net_28 ( gray_delay_27 Y ) ( gray_delay_28 A ) ;
    - gray_delay_net_29 ( gray_delay_28 Y ) ( gray_delay_29 A ) ;
    - gray_3_late ( gray_delay_29 Y ) ( u_rx_path.lane\[0\].u_rx_eb.write_sync\[3\].u_sync.stage_0$_DFF_P_ D ) ;
END NETS
END DESIGN
