# Gray report case: the lane 0 elastic buffer write pointer
create_clock -name rx_clk_0 -period 1000 [get_ports {rx_clk[0]}]
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks rx_clk_0] -to [get_clocks core_clk]
