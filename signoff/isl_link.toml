# Sign-off configuration of isl_link
include = ["signoff/isl_link.limits.toml", "signoff/isl_link.bumps.toml"]
design = "design.json"

[files]
synth = "build/isl_link/synth/isl_link.v"
def = "build/isl_link/5_final.def"
gds = "build/isl_link/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isl_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isl_link.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after placement"

# Clock-domain crossings, as the design plan's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.lane[*].u_tx_lane_fifo.read_gray", "u_tx_path.lane[*].u_tx_lane_fifo.write_gray", "u_rx_path.lane[*].u_rx_eb.read_pointer_gray", "u_rx_path.lane[*].u_rx_lane.write_pointer_gray"]
reason = "Gray pointers of the elastic buffers and lane FIFOs, registered in the launch domain, each bit through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_csr.acknowledge_level"]
reason = "register port request and acknowledge levels, through sync_2ff; address, data and error are held stable behind them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.lane[*].u_rx_eb.rx_release", "u_rx_path.lane[*].u_rx_lane.u_reset_sync.stage_1", "u_tx_path.reading", "u_tx_path.tx_error"]
reason = "lane and transmit side out of reset and reading, levels that change once per reset, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.lane[*].u_rx_lane.overflow_request", "u_rx_path.lane[*].u_rx_eb.overflow_ack"]
reason = "elastic buffer overflow request and acknowledge levels, through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_0"]
reason = "core reset pin, asserted and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage_0"]
reason = "register port reset pin, through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_path.lane[*].u_rx_lane.u_reset_sync.stage_0"]
reason = "lane receive reset pins, each through its lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_path.u_tx_reset_sync.stage_0"]
reason = "transmit reset pin, through the transmit reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_1", "u_tx_path.tx_alive"]
reason = "a core reset or a stopped lane holds the far side of each clock-crossing FIFO in reset, through that side's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.lane[*].u_rx_lane.storage_entry[*].stored"]
reason = "elastic buffer entries, read by the core behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.lane[*].u_tx_lane_fifo.word[*].value", "u_tx_path.lane[*].u_tx_lane_fifo.active_flag"]
reason = "lane FIFO entries and their lane-in-use flags, read on tx_clk behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_data", "u_reg_port.request_address"]
reason = "register request fields, held stable from before the request level toggles until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data", "u_csr.response_error"]
reason = "register response fields, held stable from before the acknowledge level toggles until the next request"
