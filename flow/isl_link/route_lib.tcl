# Procedures of the routing and ECO stages

# Global routing stops with an error where it ends with overflow. The count of
# overflowing gcells is taken from its congestion report before the error is
# passed on, so that the stage's summary still shows it.
proc global_route_or_stop {stage report_file args} {
  file delete $report_file
  if {[catch {global_route -congestion_report_file $report_file {*}$args} message]} {
    set overflow [drc_report_count $report_file]
    add_to_summary $stage [dict create global_route_overflow $overflow]
    error "global routing overflows at $overflow places: $message"
  }
  return 0
}

# Violations in a report of the router's, one "violation type:" line each. A
# missing report counts as a failure, not as a clean route.
proc drc_report_count {report_file} {
  if {![file exists $report_file]} {
    error "no report at $report_file"
  }
  set count 0
  set handle [open $report_file r]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Signal and clock nets with two or more pins and no wire at all
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Appends NAME VALUE lines to a stage's summary.txt and to the log.
proc add_to_summary {stage figures} {
  set handle [open [file join [stage_report_dir $stage] summary.txt] a]
  dict for {name value} $figures {
    puts $handle "$name $value"
    puts "figure $stage $name $value"
  }
  close $handle
}
