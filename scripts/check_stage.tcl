# Stage gate: constraints, supplies, routing and slack of one stage's database

set flow_dir [file join [file dirname [info script]] .. flow isl_link]

# Timing that this check computes reads the committed constraints alone,
# without the flow's own bounds (read_constraints); the slack that it takes
# from a stage's summary includes them.
set ::flow_bounds 0
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_CHECK_STAGE]
set mode [setting_from_env ISL_CHECK_MODE]
set pending_file [setting_from_env ISL_PENDING]
set stage_name [dict get {2_place place 3_cts cts 4_route route 5_final final 6_eco eco} $stage]
set key_prefix $stage_name
if {$mode ne "func"} {
  set key_prefix ${stage_name}_$mode
}

set failures 0
set listed 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Open items
# A row of the open-item list is a key without spaces, then its reason.
if {![file readable $pending_file]} {
  error "cannot read $pending_file"
}
set pending {}
set handle [open $pending_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S} $line -> key]} {
    close $handle
    error "unparsed line in $pending_file: $line"
  }
  lappend pending $key
}
close $handle

proc port_load_count {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  return [llength [[$bterm getNet] getITerms]]
}

proc miss {key message} {
  if {[lsearch -exact $::pending $key] >= 0} {
    incr ::listed
    puts "MISS $key: $message (listed in signoff/pending)"
  } else {
    puts "MISS $key: $message"
    fail "$key is not listed in signoff/pending"
  }
}

load_stage $stage

# Constraints that match nothing
# Each object query of the constraints is counted, and one that finds
# nothing is a constraint without effect.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::stage_check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::stage_check_COMMAND {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
if {$stage eq "2_place"} {
  read_constraints
} else {
  read_constraints_behind_tree
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::stage_check_$command ::$command
}
foreach query $empty_queries {
  fail "constraint query matches nothing: $query"
}
puts "constraints: [llength $empty_queries] queries that match nothing"

# Unconstrained endpoints
# Timing is brought up to date first, so that only the check's own lines are
# captured.
worst_slack -max
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
set unloaded_inputs 0
foreach line [split $unconstrained_report "\n"] {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> verb count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    # An input port that drives nothing is listed as an endpoint once the
    # port budgets follow the tree, but no check can be made at it.
    set port [get_ports -quiet $pin]
    if {$port ne "" && [get_property $port direction] eq "input" && [port_load_count $pin] == 0} {
      incr unloaded_inputs
    } else {
      fail "unconstrained endpoint $pin"
    }
  } else {
    fail "unparsed line of the unconstrained endpoint report: $line"
  }
}
set unconstrained [expr {$unconstrained - $unloaded_inputs}]
puts "endpoints: $unconstrained unconstrained, $unloaded_inputs input ports that drive nothing not judged"

# Supplies
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      if {$unpowered <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unpowered > 20} {
  fail "[expr {$unpowered - 20}] more supply pins are not connected"
}
puts "supplies: $unpowered pins unconnected"

# Routing
if {$stage in {4_route 5_final 6_eco}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        fail "net [$net getName] has no wire"
      }
    }
  }
  puts "routing: $unrouted nets without wire"

  # Router DRC count from the summary of the stage that last routed: the ECO
  # stage's own, else the routing stage's
  set routed_stage [expr {$stage eq "6_eco" ? "6_eco" : "4_route"}]
  set summary_file [file join $report_dir $routed_stage summary.txt]
  if {![file readable $summary_file]} {
    error "cannot read $summary_file"
  }
  set drc_count ""
  set extracted ""
  set handle [open $summary_file]
  while {[gets $handle line] >= 0} {
    regexp {^drc_count ([0-9]+)$} $line -> drc_count
    regexp {^extracted ([01])$} $line -> extracted
  }
  close $handle
  if {$drc_count eq "" || $extracted eq ""} {
    error "no drc_count or extracted line in $summary_file"
  }
  puts "router drc: $drc_count violations"
  if {$drc_count > 0} {
    miss ${stage_name}_drc "$drc_count router DRC violations"
  }
  if {!$extracted} {
    miss ${stage_name}_extraction "the [dict get {route routing final final eco ECO} $stage_name] stage timed its layout on global-route estimates, as extraction refused it"
  }
}

# Slack
# Setup and hold are taken from the stage's own summary, which the stage wrote
# with the parasitics and clock wire settings that it used.
set summary_file [file join $report_dir $stage summary.txt]
if {![file readable $summary_file]} {
  error "cannot read $summary_file"
}
set setup ""
set hold ""
set handle [open $summary_file]
while {[gets $handle line] >= 0} {
  regexp {^setup_wns_ps (-?[0-9.]+)$} $line -> setup
  regexp {^hold_wns_ps (-?[0-9.]+)$} $line -> hold
}
close $handle
if {$setup eq "" || $hold eq ""} {
  error "no setup_wns_ps or hold_wns_ps line in $summary_file"
}
if {$mode eq "func"} {
  puts [format "slack: setup %.1f ps at slow, hold %.1f ps at fast, from the stage summary" $setup $hold]
} else {
  # The stage times the functional mode. The shift mode, and the bad cases
  # with constraints of their own, are timed here, with
  # the parasitics that the stage used: extracted after routing, estimated
  # with the clock wire settings of the tree stage before it.
  if {$stage in {4_route 5_final 6_eco}} {
    extract_wires
    set parasitics "extracted wires"
  } else {
    set parasitics "placement estimates"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    if {$stage ne "2_place"} {
      keep_clock_trunks
      renew_net_rules
    }
    estimate_parasitics -placement
  }
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "slack: setup %.1f ps at slow, hold %.1f ps at fast, mode %s, %s" $setup $hold $mode $parasitics]
}
if {$setup < 0} {
  miss ${key_prefix}_setup_wns [format "setup WNS %.1f ps" $setup]
}
# Hold is repaired after the clock tree, so with ideal clocks at placement it
# is reported but not judged.
if {$hold < 0 && $stage ne "2_place"} {
  miss ${key_prefix}_hold_wns [format "hold WNS %.1f ps" $hold]
}

if {$failures > 0} {
  puts "stage check of $stage ($mode): $failures failures, $listed open items listed"
  exit 1
}
puts "stage check of $stage ($mode): passed, $listed open items listed"
