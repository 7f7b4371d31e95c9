# Stage 5: fill, extraction, sign-off style reports, static IR drop and the
# final DEF

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

load_stage 4_route
read_constraints_behind_tree
set dir [stage_report_dir 5_final]

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extracted timing
# As in the routing stage, a layout with shorts is timed on global-route
# estimates, and the summary says so.
set extracted 1
if {[catch {extract_wires} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
  set extracted 0
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > [file join $dir clock_skew_$corner.rpt]
  report_clock_latency -corner $corner -digits 1 > [file join $dir clock_latency_$corner.rpt]
}
report_stage 5_final
set handle [open [file join $dir summary.txt] a]
puts $handle "extracted $extracted"
close $handle

# Static IR drop
# Each rail is fed at its bumps, at the feed points on the M9 straps that the
# sign-off configuration names too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw / 1000.0}]
  }
}
foreach {net volts} [list VDD $supply_voltage VSS 0.0] {
  set sources [file join $dir ${net}_sources.csv]
  set handle [open $sources w]
  foreach point [bump_feed_points $net] {
    lassign $point layer x y
    puts $handle "$x,$y,1,$volts"
  }
  close $handle
  analyze_power_grid -net $net -corner slow -vsrc $sources \
    -voltage_file [file join $dir ${net}_voltage.csv] > [file join $dir ${net}_ir.rpt]
}

write_stage 5_final
