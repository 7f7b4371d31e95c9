# Sign-off configuration of isl_link
include = ["signoff/isl_link.limits.toml", "signoff/isl_link.bumps.toml"]
design = "design.json"
# A whole run of this size outlasts the default time-outs of the larger checks.
patience = 3

[vars]
# The layout that sign-off reads: the ECO stage's, or -D layout=5_final for
# the final stage's before it
layout = "6_eco"

[files]
synth = "build/isl_link/synth/isl_link.v"
def = "build/isl_link/$layout.def"
gds = "build/isl_link/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/isl_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isl_link.shift.sdc"]

# Hand-off views, committed and written again by make handoff
[[rebuilt]]
committed = "views/isl_link.lef"
built = "build/isl_link/handoff/isl_link.lef"

[[rebuilt]]
committed = "views/isl_link_*.lib"
built = "build/isl_link/handoff/isl_link_*.lib"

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
gated_by = ["u_rx_path.lane[*].u_rx_lane.u_reset_sync.stage_1", "u_rx_path.lane[*].u_rx_eb.lane_ready"]
reason = "Gray pointers of the elastic buffers and lane FIFOs, registered in the launch domain, each bit through sync_2ff; the lane side's stages are cleared by the lane's synchronized receive reset, and the core side's write pointer stages by the lane's ready flag, a core_clk register"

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
gated_by = ["u_rx_path.lane[*].u_rx_lane.u_reset_sync.stage_1"]
reason = "elastic buffer overflow request and acknowledge levels, through sync_2ff; the lane side's stages are cleared by the lane's synchronized receive reset"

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
from = ["u_core_reset_sync.stage_2", "u_tx_path.tx_alive"]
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

# Ports that the specification leaves unused
[[allow]]
what = "constant_output"
names = [
  "fab_rx_data[116]", "fab_rx_data[117]", "fab_rx_data[118]", "fab_rx_data[119]", "fab_rx_data[120]", "fab_rx_data[121]", "fab_rx_data[122]", "fab_rx_data[123]",
  "fab_rx_data[124]", "fab_rx_data[125]", "fab_rx_data[126]", "fab_rx_data[127]", "fab_rx_data[244]", "fab_rx_data[245]", "fab_rx_data[246]", "fab_rx_data[247]",
  "fab_rx_data[248]", "fab_rx_data[249]", "fab_rx_data[250]", "fab_rx_data[251]", "fab_rx_data[252]", "fab_rx_data[253]", "fab_rx_data[254]", "fab_rx_data[255]",
  "fab_rx_data[372]", "fab_rx_data[373]", "fab_rx_data[374]", "fab_rx_data[375]", "fab_rx_data[376]", "fab_rx_data[377]", "fab_rx_data[378]", "fab_rx_data[379]",
  "fab_rx_data[380]", "fab_rx_data[381]", "fab_rx_data[382]", "fab_rx_data[383]",
]
reason = "bits 127 to 116 of each fab_rx channel word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "fab_tx_data[116]", "fab_tx_data[117]", "fab_tx_data[118]", "fab_tx_data[119]", "fab_tx_data[120]", "fab_tx_data[121]", "fab_tx_data[122]", "fab_tx_data[123]",
  "fab_tx_data[124]", "fab_tx_data[125]", "fab_tx_data[126]", "fab_tx_data[127]", "fab_tx_data[244]", "fab_tx_data[245]", "fab_tx_data[246]", "fab_tx_data[247]",
  "fab_tx_data[248]", "fab_tx_data[249]", "fab_tx_data[250]", "fab_tx_data[251]", "fab_tx_data[252]", "fab_tx_data[253]", "fab_tx_data[254]", "fab_tx_data[255]",
  "fab_tx_data[372]", "fab_tx_data[373]", "fab_tx_data[374]", "fab_tx_data[375]", "fab_tx_data[376]", "fab_tx_data[377]", "fab_tx_data[378]", "fab_tx_data[379]",
  "fab_tx_data[380]", "fab_tx_data[381]", "fab_tx_data[382]", "fab_tx_data[383]",
]
reason = "bits 127 to 116 of each fab_tx channel word are zero by the interface specification and are not read"

[[allow]]
what = "unread_input"
names = [
  "fab_tx_data[114]", "fab_tx_data[115]", "fab_tx_data[242]", "fab_tx_data[243]", "fab_tx_data[370]", "fab_tx_data[371]",
]
reason = "the link takes message boundaries on fab_tx from the class (one slot, or five for data), so the first and last slot bits are not read"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a writable bit above bit 15; unused bits ignore writes"
