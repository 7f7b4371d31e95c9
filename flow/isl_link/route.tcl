# Stage 4: global routing, repair on routed wires, detailed routing

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]
source [file join $flow_dir route_lib.tcl]

load_stage 3_cts
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set dir [stage_report_dir 4_route]
file delete [file join $dir summary.txt]

# Global routing
# An overflow stops the stage here, with its count in the summary.
apply_global_route_settings

# Notch corner
# Detailed routing ended with more nets than tracks in the mouth of the strip
# between the south-east SRAMs and the notch, where global routing had filled
# every track. There global routing leaves half of each layer free.
set mouth_y0 $notch_y
foreach inst [find_macros $queue_master {*}] {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $notch_x && $x1 > $notch_x && $y1 < $notch_y} {
    set mouth_y0 $y1
  }
}
if {$mouth_y0 >= $notch_y} {
  error "no SRAM stands under the notch's west edge"
}
set notch_mouth_half_width 8.0
set notch_mouth_adjustment 0.5
set mouth [list [expr {$notch_x - $notch_mouth_half_width}] $mouth_y0 \
  [expr {$notch_x + $notch_mouth_half_width}] $notch_y]
foreach layer [split_layer_range $signal_layers] {
  set_global_routing_region_adjustment $mouth -layer $layer -adjustment $notch_mouth_adjustment
}
set congestion_report [file join $dir congestion.rpt]
global_route_or_stop 4_route $congestion_report
estimate_parasitics -global_routing
report_stage 4_global_route

# Congested gcells are those over the adjusted capacity, short of overflow.
add_to_summary 4_global_route [dict create congested_gcells [drc_report_count $congestion_report]]

# Repair on global routes
# Long late nets may take a wider spacing where tracks are left. The session
# of edits begins ahead of the repairs, so that global routing at its end
# routes again every net that they changed.
give_late_nets_room 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Port buffers and the scan enable tree
# Both come ahead of detailed routing, so that the ECO stage does not route
# the whole layout again for them.
set buffered_ports [buffer_ports $port_buffer_cell]
repair_scan_enable_slew $scan_enable_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_global_route_repaired

# Detailed routing
set drc_report [file join $dir drc.rpt]
lassign [split $signal_layers -] bottom_layer top_layer
set route_start [clock seconds]

# A call stops once its count no longer falls, and a further call goes on
# from the wires that it left. The calls share a limit of time, after which
# the stage ends with the violations left, for the stage gate to judge. The
# notch corner has ended the first call with up to 82 violations, and on the
# netlist of b6fa9d6 the first call still had 1,500 after 25 minutes.
set route_time_limit 2700
set route_calls 0
set drc_count -1
while {$drc_count != 0 && $route_calls < 3} {
  set time_left [expr {$route_time_limit - ([clock seconds] - $route_start)}]
  if {$time_left < 60} {
    break
  }
  route_in_detail $time_left -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set drc_count [drc_report_count $drc_report]
  incr route_calls
}
set route_seconds [expr {[clock seconds] - $route_start}]
set unrouted [unrouted_nets]
foreach name [lrange $unrouted 0 19] {
  puts "unrouted: $name"
}
set wiring_faults [check_wiring]

# Timing on extracted wires
# Extraction refuses a layout with shorts. The stage then reports timing on
# global-route estimates, and says so in its summary, so that the routed
# database and its violation count are still kept for the stage gate.
set extracted 1
if {[catch {extract_wires} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
  set extracted 0
}
report_stage 4_route
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > [file join $dir clock_skew_$corner.rpt]
}
report_clock_arrivals 4_route
add_to_summary 4_route [dict create \
  global_route_overflow 0 \
  drc_count $drc_count \
  detailed_route_calls $route_calls \
  extracted $extracted \
  unrouted_nets [llength $unrouted] \
  wiring_faults $wiring_faults \
  detailed_route_s $route_seconds \
  ports_buffered [llength $buffered_ports]]

# Netlist for the equivalence check, without the taps, which have no function
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $tap_master_pattern [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps [file join $out_dir 4_route.v]

write_stage 4_route
