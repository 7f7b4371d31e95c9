# KAVIENG-ISL link layer, flat block on ASAP7: the specification's limits.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.5

# Functional mode clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

# Scan shift clocks, every domain
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# PHY receive side, timed at the lane clock pin
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.040, 0.350]
against = "pin"

# PHY transmit side, timed at the tx_clk pin
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [-0.020, 0.350]
against = "pin"

# Fabric channels
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput at x16, each way, from the sustained workload
[[goal]]
figure = "bench_rx_payload_gbps"
min = 448.0

[[goal]]
figure = "bench_tx_payload_gbps"
min = 448.0

# Nak to first replayed frame, worst run
[[goal]]
figure = "bench_max_nak_replay_cycles"
max = 12

# Outline at the RTL freeze: the bounding box of the L whose area the
# frozen netlist's cells, taps and macros fill to 62% at the floorplan
[[goal]]
figure = "die_area_um2"
max = 110600
