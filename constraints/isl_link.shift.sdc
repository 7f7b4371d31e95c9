# isl_link scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# rx_clk_0 .. rx_clk_15
set lanes [llength [get_ports {rx_clk[*]}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk_$lane -period 10000 [get_ports "rx_clk\[$lane\]"]
}

# tx_clk
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty, every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their cells take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Shift mode is defined by scan_en at 1, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while it shifts, because a reset in the middle of a shift would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n[*] tx_rst_n reg_rst_n}]

# Budgets count from the mean clock arrival at the registers, a quarter of the period at every port
source /opt/signoff/sdc.tcl
set budget 2500

# RX lanes
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_inputs [list "rx_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend lane_inputs "rx_data\[$bit\]"
    }
    set lane_outside($lane) [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$lane_outside($lane) -max $budget [get_ports $lane_inputs]
    set_input_delay {*}$lane_outside($lane) -min 0 [get_ports $lane_inputs]
}

# TX lanes
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max $budget [get_ports {tx_data[*] tx_active[*]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {tx_data[*] tx_active[*]}]

# Fabric channels
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $budget [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$core_outside -max $budget [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" fab_*]

# Register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max $budget [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max $budget [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*] reg_error}]

# Scan chains
# Chain i below 16 belongs to lane i, chains 16 and 17 to tx_clk, chain 18 to reg_clk and the rest to core_clk.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $lanes} {
        set chain_outside $lane_outside($chain)
    } elseif {$chain < $lanes + 2} {
        set chain_outside $tx_outside
    } elseif {$chain == $lanes + 2} {
        set chain_outside $reg_outside
    } else {
        set chain_outside $core_outside
    }
    set_input_delay {*}$chain_outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Lane clocks into core_clk
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks rx_clk_*] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks rx_clk_*] -to [get_clocks core_clk]

# core_clk into the lane clocks
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_*]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_*]

# core_clk into tx_clk
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# tx_clk into core_clk
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# reg_clk into core_clk
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core_clk into reg_clk
# Functional crossings stay asynchronous while shifting, so the same 500 ps bound without clock latency holds as in functional mode.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
