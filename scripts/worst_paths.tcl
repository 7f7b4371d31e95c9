# Worst setup path at SS and worst hold path at FF into each clock, on the
# extracted wires of a routed stage database (ISL_CHECK_DB), in the
# functional mode. The receive lane clocks are taken together. Prints one
# line a clock and check, and writes them to ISL_CHECK_REPORT.

set flow_dir [file join [file dirname [info script]] .. flow isl_link]

# The committed constraints alone, without the flow's own bounds
# (read_constraints)
set ::flow_bounds 0
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set database [setting_from_env ISL_CHECK_DB]
set report [setting_from_env ISL_CHECK_REPORT]
read_libraries
read_db $database
read_constraints_behind_tree
extract_wires

set lines {}
foreach {label pattern} {core_clk core_clk tx_clk tx_clk reg_clk reg_clk rx_clk_i rx_clk_*} {
  set clocks [get_clocks -quiet $pattern]
  if {[llength $clocks] == 0} {
    error "no clock matches $pattern"
  }
  foreach {check delay corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $clocks -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path ends at $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%s %s %.1f ps from %s to %s" $label $check $slack $start $end]
  }
}
set handle [open $report w]
puts $handle "# worst paths of [file tail $database], extracted wires, setup at SS, hold at FF"
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
