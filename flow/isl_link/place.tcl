# Stage 2: placement, scan chains and repair

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]
source [file join $flow_dir scan.tcl]

load_stage 1_floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane regions
# The flops of rx_clk_<i> stay in a strip along the south edge of lane slice
# i, at their pins and under their slice tree. The placer keeps other cells
# out of these strips, so each strip is made only as tall as its flops need
# at the region density. The tx_clk flops follow their output ports.
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set slice [expr {$die_width / $lane_count}]
set lane_strip_top {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set flops [lmap register [all_registers -clock rx_clk_$lane -edge_triggered] {sta::sta_to_db_inst $register}]
  if {[llength $flops] == 0} {
    error "rx_clk_$lane has no registers"
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set x0 [expr {max($core_x0, $lane * $slice)}]
  set x1 [expr {min($core_x1, ($lane + 1) * $slice)}]
  set height [expr {max($lane_region_least_height, $area / ($x1 - $x0) / $lane_region_density)}]
  set y1 [snap_row_y [expr {$core_y0 + $height}]]
  lappend lane_strip_top $y1
  set region [odb::dbRegion_create $block rx_lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region rx_lane_$lane]
  foreach inst $flops {
    $group addInst $inst
  }
}

# Transmit lane FIFO regions
# Each lane FIFO stands in its own slice in a strip just above the receive
# strip, under its tx_data pins. Left free, the placer drew all sixteen to the
# stripe at the notch corner, 60 to 170 um above their pins, and their wires
# overflowed global routing there.
set tx_strip_bottom [snap_row_y [tcl::mathfunc::max {*}$lane_strip_top]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_tx_path.lane\\\[$lane\\\].*" [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {[llength $cells] == 0} {
    error "transmit lane $lane has no cells"
  }
  set x0 [expr {max($core_x0, $lane * $slice)}]
  set x1 [expr {min($core_x1, ($lane + 1) * $slice)}]
  set height [expr {max($lane_region_least_height, $area / ($x1 - $x0) / $lane_region_density)}]
  set y1 [snap_row_y [expr {$tx_strip_bottom + $height}]]
  set region [odb::dbRegion_create $block tx_lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $tx_strip_bottom] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region tx_lane_$lane]
  foreach inst $cells {
    $group addInst $inst
  }
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Stitched by location now that the flops have their places.
set chains [scan_stitch_chains]
write_scan_chains [file join [stage_report_dir 2_place] scan_chains.txt] $chains
scan_enable_tree

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose

report_stage 2_place
write_stage 2_place
