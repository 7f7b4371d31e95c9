# isl_link functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk_0 .. rx_clk_15, one a lane
set lanes [llength [get_ports {rx_clk[*]}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk_$lane -period 1000 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# tx_clk
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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

# Scan shift never runs in functional mode, so the scan multiplexers and clock gate test pins are held at 0.
set_case_analysis 0 [get_ports scan_en]

# RX lanes, timed at the rx_clk pin
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_inputs [list "rx_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend lane_inputs "rx_data\[$bit\]"
    }
    set_input_delay -clock rx_clk_$lane -max 350 [get_ports $lane_inputs]
    set_input_delay -clock rx_clk_$lane -min 40 [get_ports $lane_inputs]
}

# TX lanes, timed at the tx_clk pin
set_output_delay -clock tx_clk -max 350 [get_ports {tx_data[*] tx_active[*]}]
set_output_delay -clock tx_clk -min -20 [get_ports {tx_data[*] tx_active[*]}]

# Budgets from here on count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Fabric channels
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 340 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$core_outside -max 340 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" fab_*]

# Register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*] reg_error}]

# Scan chains at a quarter of their clock's period
# Chain i below 16 belongs to lane i, chains 16 and 17 to tx_clk, chain 18 to reg_clk and the rest to core_clk.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $lanes} {
        set chain_clock rx_clk_$chain
        set budget 250
    } elseif {$chain < $lanes + 2} {
        set chain_clock tx_clk
        set budget 250
    } elseif {$chain == $lanes + 2} {
        set chain_clock reg_clk
        set budget 1250
    } else {
        set chain_clock core_clk
        set budget 170
    }
    set chain_outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
set resets [get_ports {core_rst_n rx_rst_n[*] tx_rst_n reg_rst_n}]
# The resets are asynchronous at the pin and each enters only its own two-flop synchronizer, so they carry no port delay.
# Each gets a zero input delay on its own clock only so that the path from the pin has a start, and that path to the synchronizer is bounded at 500 ps instead of a synchronous check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock tx_clk [get_ports tx_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 500 -ignore_clock_latency -from $resets
# Hold is cut on the same paths because the synchronizer samples an edge that has no relation to its clock.
set_false_path -hold -from $resets

# Lane clocks into core_clk
# Elastic buffer write pointers (Gray), lane reset releases and the buffered words that those pointers qualify cross on their own clock, so each path is bounded at 500 ps without clock latency instead of a synchronous check.
set_max_delay 500 -ignore_clock_latency -from [get_clocks rx_clk_*] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks rx_clk_*] -to [get_clocks core_clk]

# core_clk into the lane clocks
# Elastic buffer read pointers (Gray) and the core reset release reach each lane through synchronizers, so each path is bounded at 500 ps without clock latency.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_*]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_*]

# core_clk into tx_clk
# Lane FIFO write pointers (Gray), the FIFO words they qualify, the width setting and the core reset release are bounded at 500 ps without clock latency instead of a synchronous check.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# tx_clk into core_clk
# Lane FIFO read pointers (Gray) and the tx reset release return through synchronizers, so each path is bounded at 500 ps without clock latency.
set_max_delay 500 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# reg_clk into core_clk
# The request level is synchronized and qualifies the held address and write data, so each path is bounded at 500 ps without clock latency.
set_max_delay 500 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core_clk into reg_clk
# The acknowledge level and the core reset release are synchronized, and the acknowledge qualifies the held read data, so each path is bounded at 500 ps without clock latency.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold is cut on the same crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
