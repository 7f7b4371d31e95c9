name,figure,value
isl_link,bench_credit_round_trip_cycles,31.8
isl_link,bench_nak_replay_cycles,10
isl_link,bench_nak_replay_pin_cycles,17.1
isl_link,bench_rx_payload_gbps,448
isl_link,bench_tx_payload_gbps,448
isl_link,cell_area_um2,32469.4
isl_link,core_area_um2,113421
isl_link,die_area_um2,114970
isl_link,excepted_endpoints,6086
isl_link,exceptions,29
isl_link,hold_slack_ns,0.009015
isl_link,max_delays_ns,0.5
isl_link,period_ns,0.6779
isl_link,power_mw,285.748
isl_link,setup_slack_ns,-0.06233
isl_link,synth_cells,135436
isl_link,timed_endpoints,190279
isl_link,wire_length_um,3.10302e+06
