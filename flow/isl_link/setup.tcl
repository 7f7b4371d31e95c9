# isl_link layout settings, by stage

proc setting_from_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set design isl_link
set out_dir [setting_from_env ISL_OUT]
set report_dir [file join $out_dir reports]
set platform_dir [setting_from_env ISL_PLATFORM_DIR]

# Outline
# The bounding box is W x H with W = 2H. The notch for the PHY common block
# takes x >= 2W/3, y >= H/2. Regions are given at the 400 x 200 um reference
# and scale with the outline.
set die_width [expr {double([setting_from_env ISL_DIE_WIDTH])}]
set die_height [expr {$die_width / 2.0}]
set reference_width 400.0
set reference_height 200.0
set core_margin 1.08
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set notch_x [expr {2.0 * $die_width / 3.0}]
set notch_y [expr {$die_height / 2.0}]
set target_utilization 0.62
# W moves in steps of 1.08 um, which keeps H/2 and H on the row grid. The
# notch's west edge and the lane slice edges go to their own site lines.
set outline_step 1.08

# Utilization over the L that the floorplan check accepts, in percent: the
# start at 62% and the growth through repair, clock tree and hold cells.
set utilization_band {60.0 77.0}

# Regions at the reference outline: name {x0 y0 x1 y1}
set regions {
  lane_band        {0   0   400 20}
  frame_band       {0   20  400 48}
  fabric_channel   {0   48  15  196}
  south_row_west   {15  49  176 97}
  centre           {176 48  240 100}
  south_row_east   {240 49  400 97}
  north_arm_west   {15  102 176 196}
  north_arm_east   {176 106 267 190}
  register_strip   {0   196 267 200}
}

# Macros
# Queue units are found by master and by instance name. The name pattern takes
# the direction (rx, tx), the class and the half (low, high) in that order.
set queue_master fakeram7_64x256
set queue_name_pattern {*%s_queue_%s[./]*_%s*}
set queue_halves {low high}
set queue_channel 14.0
set replay_master fakeram_256x128
set replay_name_pattern {*replay[./]*}
set replay_group_width 91.0
set replay_least_channel 8.0
set macro_min_gap 14.0
# Cells stay out of the strip below the notch for this far on each side of
# the notch's west edge (macros.tcl).
set notch_mouth_width 16.0
# SRAMs set back to back keep the M4 spacing of wide metal between them, on
# the site grid. Their obstructions reach their edges on M1 to M4, and the
# 14 to 20 nm that the grid leaves between flush SRAMs breaks it.
set macro_back_space 0.072
set macro_row_halo 2.0
set macro_pdn_halo 1.0

# Queue units in each region, west to east, then south to north
set queue_units {
  south_row_west {tx request  tx probe}
  south_row_east {tx response tx data}
  north_arm_west {rx request  rx probe  rx response rx data}
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_count 16
set pin_edge_margin 0.5

# Routing layers
# Signal routing ends on M7, and M8 and M9 carry only the power grid. Clock
# nets that reach no register, the trunks and upper levels of the trees,
# run on M6 and M7.
set signal_layers M2-M7
set clock_layers M6-M7
set power_only_layers {M8 M9}
set routing_layers_all {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Taps
set tap_distance 25
set tap_master_pattern TAPCELL_ASAP7_75t_*

# Power grid
set supply_voltage 0.7
set bump_pitch 40.0
set bump_origin {20.0 20.0}
set bump_ground_offset 20.0
set bump_size 10.0
set bump_strap_offset 2.5
set bump_point_offsets {-4.0 0.0 4.0}
set sram_power_mw 3.0
# Strap pitches: M5 close enough that the thin M1 and M2 rails carry little
# current, and M8 wide enough apart for the spacing of 1.6 um straps.
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4
set pdn_m7_pitch 5.4
set pdn_m8_pitch 5.4

# Cells left to synthesis or never used by the repair steps
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# Scan
# Reset synchronizers are never swapped or stitched, and a chain must not end
# on the first stage of a synchronizer.
set scan_reset_sync_pattern {*reset_sync[./]* *rst_sync[./]*}
set scan_first_stage_pattern {*sync*[./]stage_0*}
set scan_max_chain_length 600
set scan_tx_chains {16 17}
set scan_reg_chain 18
set scan_core_first_chain 19
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_*
set scan_output_buffer BUFx2_ASAP7_75t_*

# Placement
# The cells take about 50% of the free rows at 468.72 um. With a target of
# 0.60 a global route of the placement found 1,540 and 2,257 congested gcells
# in two draws, with 0.55 it found 1,001 and 909.
set place_density 0.55
set lane_region_density 0.5
set lane_region_least_height 4.0
set timing_derate_early 0.95
set timing_derate_late 1.05

# Clock tree
# core_clk runs from its pin on the north edge to a root buffer at the centre
# of the bounding box, and from there through a tree of its own to a tap in
# each tile of W/6 x H/4, every tap four buffers below the root (cts.tcl
# derives the points from the outline and the notch). Below each tap, cluster
# buffers drive the gate copies and the leaf buffers. tx_clk runs from its
# pin to two spine buffers at W/4 and 3W/4, which drive one tap buffer in the
# middle of each lane slice.
set clock_trunk_repeat 140.0
set clock_tap_height 10.0
# The core_clk distribution and cluster buffers and the tx_clk root are SLVT,
# about 7 ps faster a stage at SS than LVT, which the plan allows for clock
# buffers. Every other clock cell is LVT.
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_spine_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_loads 24
set clock_cluster_span 40.0
# A leaf buffer drives the registers that no gate drives, in groups like the
# gate copies', and matches the gate's delay within a few ps at SS.
set clock_leaf_buffer BUFx4f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
# Clock gates are LVT. Every gate is split into copies of at most the count
# of registers within the span (width plus height), down to groups of the
# least count, and each copy drives its registers with no tree below. A tree
# below a gate (up to 85 ps with copies of 192 registers within 60 um) set
# the depth of every tap's tree, which is padded to the deepest gate.
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_span 25.0
set clock_gate_loads 16
set clock_gate_least 1
set clock_balance_step 8.0
set clock_balance_limit 12
set clock_wire_layer M5
set clock_max_skew 45.0
# SRAM clock pins run ahead of the registers by the advance, each behind a
# buffer of its own that is fed from one of the lowest levels above a leaf.
# The plan allows up to 45 ps, but an SRAM pin is the earliest core_clk sink
# and counts in the skew, so the flow keeps to 30 ps.
set clock_sram_buffer BUFx4f_ASAP7_75t_L
set clock_sram_advance 30.0
set clock_sram_advance_limit 30.0
set clock_sram_levels 4
set hold_margin 10.0
# Fabric inputs: with both corners in one session, the fabric input budgets
# follow the slow corner's clock latency, and the fabric inputs read some
# 14 ps more hold slack at FF than sign-off reads with the fast corner alone
# (-5.1 ps at 16 inputs of a layout that the ECO stage read at +9.0 ps). The
# tree and ECO stages lower their minimum input delay by this margin for hold
# repair and set it back after it.
set fabric_input_hold_margin 20
# Setup repair stops where a step costs more than this percentage of cell
# area for 1 % of the period. The outline fixes this block's area, and at the
# default of 1.2 % the repairs stopped with setup missed and most of the free
# area unused (runs/repair_price_layout.rst).
set repair_area_per_period 10
# Gray pointer buses: launch and synchronizer patterns, and the flow's bound
# on each bit's path. At placement the bits ran 125 to 134 ps, so a bound of
# 130 ps failed every bit by some 40 ps, while 180 ps was met and left at most
# 26 ps of skew after the clock tree, against the report's 100 ps.
set gray_buses {
  *.u_rx_lane.write_pointer_gray*       *.u_rx_eb.write_sync*.u_sync.stage_0*
  *.u_rx_eb.read_pointer_gray*          *.u_rx_lane.read_sync*.u_sync.stage_0*
  *.u_tx_lane_fifo.write_gray*          *.u_tx_lane_fifo.write_pointer_sync*.u_sync.stage_0*
  *.u_tx_lane_fifo.read_gray*           *.u_tx_lane_fifo.read_pointer_sync*.u_sync.stage_0*
}
set gray_bus_max_delay 180.0

# Routing
set global_route_adjustment 0.25
# Over the SRAMs M6 is the only horizontal layer, and M5 to M7 hold few pins
# anywhere, so they keep more of their tracks for global routing.
set global_route_layer_adjustments {M5 0.1 M6 0.1 M7 0.1}

# Port buffers and the scan enable tree
# Each port's own buffer is a strong low-threshold one, since its stage adds
# to the port's budget: a BUFx2 of the regular threshold cost the tx_active
# outputs 54 ps. The scan enable tree keeps a tenth of the slew limit in hand.
set port_buffer_cell BUFx4f_ASAP7_75t_L
set scan_enable_slew_margin 10
