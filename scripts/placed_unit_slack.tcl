# Setup slack by unit of a placed database on chosen signal wire values

set flow_dir [file join [file dirname [info script]] .. flow isl_link]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set database [setting_from_env ISL_CHECK_DB]
set units [setting_from_env ISL_SLACK_UNITS {u_tx_path.u_tx_crc u_tx_path.u_tx_queue_data u_tx_path.u_tx_queue_response u_tx_path.u_tx_queue_request u_tx_path.u_tx_queue_probe}]
set signal_wire_rc [setting_from_env ISL_SIGNAL_WIRE_RC platform]

read_libraries
read_db $database
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$signal_wire_rc ne "platform"} {
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement

puts [format "slack: %s signal wires %s: WNS %.1f ps, TNS %.1f ps" [file tail $database] $signal_wire_rc \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
foreach unit $units {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_cells $unit.*] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no path ends in $unit"
  }
  puts [format "slack: %s %.1f ps" $unit [get_property [lindex $paths 0] slack]]
}
