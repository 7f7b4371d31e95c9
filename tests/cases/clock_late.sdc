# Clock check case: core_clk and tx_clk only
create_clock -name core_clk -period 677.9 [get_ports core_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
