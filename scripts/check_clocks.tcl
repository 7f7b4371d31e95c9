# Clock insertion and skew at SS against the specification's limits

source [file join [file dirname [info script]] check_lib.tcl]
set flow_dir [required_env ISL_FLOW_DIR]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

read_pending [optional_env ISL_PENDING signoff/pending]
load_for_timing [required_env ISL_CHECK_DB]

set insertion_limit 380.0
set skew_limit 60.0

# Clocks that must be present
set required {core_clk tx_clk}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend required rx_clk_$lane
}
set defined [lmap clock [all_clocks] {get_name $clock}]
foreach name $required {
  if {$name ni $defined} {
    fault "clock $name is not defined"
  }
}

# Sinks
# Every register clock pin and SRAM clock pin that the clock reaches. Clock
# gates pass the clock on and are no sinks. Arrivals are the late ones at
# SS, with the flow's derate.
set results {}
say [format "%-10s %7s %6s %9s %9s %9s" clock sinks srams min_ps max_ps skew_ps]
foreach name [lsort -dictionary $defined] {
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    fault "clock $name reaches no sink"
    continue
  }
  set arrivals {}
  set srams 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fault "sink [get_full_name $pin] of $name has no arrival"
      continue
    }
    lappend arrivals $arrival
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr srams
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$high - $low}]
  say [format "%-10s %7d %6d %9.1f %9.1f %9.1f" $name [llength $arrivals] $srams $low $high $skew]
  lappend results [list $name $high $skew]
}

say ""
foreach item $results {
  lassign $item name insertion skew
  if {$insertion > $insertion_limit} {
    miss clock_${name}_insertion "insertion [format %.1f $insertion] ps over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    miss clock_${name}_skew "skew [format %.1f $skew] ps over $skew_limit ps"
  }
}
finish_check
