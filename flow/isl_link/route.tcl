# Stage 4: global routing, repair on routed wires, detailed routing

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

load_stage 3_cts
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set dir [stage_report_dir 4_route]

# Global routing
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set congestion_report [file join $dir congestion.rpt]
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage 4_global_route

# Congested gcells are those over the adjusted capacity, not overflow on the
# tracks themselves, which makes global_route stop with an error.
set congested 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report r]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $handle
}
set handle [open [file join [stage_report_dir 4_global_route] summary.txt] a]
puts $handle "congested_gcells $congested"
close $handle
puts "figure 4_global_route congested_gcells $congested"

# Repair on global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_global_route_repaired

# Detailed routing
detailed_route -output_drc [file join $dir drc.rpt] -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
report_stage 4_route
write_stage 4_route
