# Stage 1: outline, notch, macros, pins, taps, power grid and scan flops

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]
source [file join $flow_dir scan.tcl]

load_netlist
read_constraints

# Outline
lassign [core_box] core_x0 core_y0 core_x1 core_y1
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir openRoad make_tracks.tcl]

# Notch
# Rows are cut back to the grid lines at or outside its edges, and it is
# closed to placement and to routing on every layer, the grid's included.
# Under the notch one more row goes: the top rail of a row that ends on the
# notch's edge loses its grid connection to the blockage, and static IR drop
# read 0.33 V on that VSS rail at the east end of the leg.
set notch [notch_box]
lassign [notch_row_corner] notch_x0 notch_y0
cut_rows_in_box [list $notch_x0 [expr {$notch_y0 - $row_height}] $die_width $die_height]
add_placement_blockage $notch
add_routing_blockage $notch $routing_layers_all

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $flow_dir macros.tcl]
suppress_message PPL 70
source [file join $flow_dir pins.tcl]

# Taps
# The tap cell serves as end cap too, so every row piece beside a macro or
# the notch starts and ends with a tap.
set tap_master [lef_master_name $tap_master_pattern]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

scan_swap_flops

source [file join $flow_dir pdn.tcl]

write_stage 1_floorplan
set dir [stage_report_dir 1_floorplan]
lassign [cell_area_without_fill] cells area
set utilization [expr {100.0 * $area / [l_area]}]
set suggested_width [expr {sqrt($area / $target_utilization * 12.0 / 5.0)}]
set rule_width [outline_width $area [die_area_goal]]
set handle [open [file join $dir summary.txt] w]
foreach {name value} [list die_width_um $die_width die_height_um $die_height cells $cells \
                        cell_area_um2 [format %.1f $area] l_area_um2 [format %.1f [l_area]] \
                        utilization_pct [format %.2f $utilization] \
                        width_for_target_um [format %.2f $suggested_width] \
                        rule_width_um [format %.2f $rule_width]] {
  puts $handle "$name $value"
  puts "figure 1_floorplan $name $value"
}
close $handle
