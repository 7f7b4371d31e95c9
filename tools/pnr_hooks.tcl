# Place-and-route commands that the layout scripts call by a neutral name

# Keeps the estimates and the router of each named net on a layer range.
proc keep_net_layers {net_names layers} {
  foreach name $net_names {
    set_net_routing -layers $layers [get_nets $name]
  }
}

# Repairs setup, hold, slew and capacitance on extracted wires of a routed
# layout, routes and extracts again after each round, and takes back a round
# that loses. Every round that gains is routed, and rounds that are made
# again do not count against the given number.
# A -route_seconds N pair bounds the router's calls of all rounds together.
# The rounds extract every net exactly (-exact), as the stage's last
# extraction does. By default they price exactly only the clocks, the nets
# near the worst slack or a limit and a sample, and on eco-479-492debd they
# counted no pin over a limit where the last extraction and sign-off read
# nine over the slew limit.
proc repair_on_extracted_wires {args} {
  set extract_index [lsearch -exact $args -extract_args]
  if {$extract_index < 0} {
    lappend args -extract_args [list -exact]
  } elseif {[lsearch -exact [lindex $args [expr {$extract_index + 1}]] -exact] < 0} {
    set extract_args [lindex $args [expr {$extract_index + 1}]]
    lappend extract_args -exact
    lset args [expr {$extract_index + 1}] $extract_args
  }
  set index [lsearch -exact $args -route_seconds]
  if {$index >= 0} {
    set seconds [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
    set route_index [lsearch -exact $args -route_args]
    if {$route_index < 0} {
      lappend args -route_args [list -droute_time_limit $seconds]
    } else {
      set route_args [lindex $args [expr {$route_index + 1}]]
      lappend route_args -droute_time_limit $seconds
      lset args [expr {$route_index + 1}] $route_args
    }
  }
  repair_routed_timing -more_rounds -all_gains {*}$args
}

# Detailed routing that ends after the given seconds of wall time, with the
# violations left
proc route_in_detail {seconds args} {
  detailed_route -droute_time_limit $seconds {*}$args
}

# Extracts the routed wires with the given rules and hands the result to the
# timer at once, so that reports after it read extracted parasitics.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Lines of a file that the tool wrote, without the banner line that names it
proc lines_without_banner {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return [lsearch -all -inline -not -glob $lines "*generated-by: *"]
}

# Has the estimates of every stage foretell the extraction of the given rules,
# in place of the values per micron of set_wire_rc.
proc forecast_extraction {rules} {
  set_extraction_rules_file $rules
}

# Lets setup repair on global routes give long late nets a wider spacing
# where tracks are left, with up to the given multiple of the least width.
proc give_late_nets_room {widths} {
  set_opt_config -wide_late_nets $widths
}

# Lets setup repair spend up to the given percentage of cell area for each
# 1 % of the period that it gains, far from the target.
proc price_setup_repair {percent} {
  set_opt_config -area_per_period $percent
}
