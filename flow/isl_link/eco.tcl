# Stage 6: ECO on the final layout
#
# The routed and filled layout of stage 5 is mended where sign-off timing and
# electrical checks read misses that the stages before it do not see:
# - the core_clk clusters are balanced again on extracted wires;
# - ports that meet logic with no buffer of their own get one;
# - the scan enable tree, held constant by case analysis in the functional
#   constraints, is repaired for slew with the case analysis lifted;
# - setup at SS, hold at FF, slew and capacitance are repaired on extracted
#   wires, routed again and extracted again, round by round, and a round
#   that loses is taken back, with a hold margin on the fabric inputs.
# Fill is laid again at the end, and the ECO database and DEF are what
# sign-off reads.

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]
source [file join $flow_dir route_lib.tcl]

# Settings of this stage
# Each port's own buffer is a strong low-threshold one, since its stage adds
# to the port's budget: a BUFx2 of the regular threshold cost the tx_active
# outputs 54 ps. The repair makes up to this many rounds of routing.
set eco_rounds 4

# The router's calls in the repair rounds share this many seconds, and the
# last call has a limit of its own. Without one, the first call on the
# layout of bc6b058 had not ended after 20 minutes at the notch corner.
# With every net priced exactly the rounds are more and smaller: on the
# routing stage of eco-479-492debd round 16 of 16 found 1800 s spent and was
# undone at -4.3 ps.
set eco_route_seconds 2700
set last_route_seconds 600

# core_clk clusters are balanced again on extracted wires, to the middle that
# this share of them reaches, with delay buffers of about this delay, and
# trimmed in this many rounds of threshold swaps down to this lag.
set clock_aim_share 0.35
set clock_delay_step 24.0
set clock_trim_rounds 4
set clock_trim_lag 4.0

# The flow's own bound on the Gray pointer bits stays out of this stage, which
# repairs what the constraints hold. With it, the last rounds on
# final-479-5ab045d were spent on 1 ps of one bit under that bound.
set ::flow_bounds 0
load_stage 5_final
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set dir [stage_report_dir 6_eco]
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]

remove_fillers
extract_wires
report_stage 6_eco_start

# core_clk clusters on extracted wires
# The tree stage balances the clusters with delay buffers on estimated wires.
# Routed, the leg's trunk and some tiles gain 10 to 30 ps more than the rest,
# and those clusters set the skew (85.9 ps on eco-479-23b20e5). Here each
# cluster's chain of delay buffers is cut or lengthened towards an aim low in
# the clusters' spread, a buffer of about 24 ps at a time, and routed. The
# chains are then trimmed by swapping their buffers to a faster or slower
# threshold flavour, which keeps the wires.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay buffers above a cluster, nearest first
proc cluster_chain {cluster} {
  set chain {}
  set inst $cluster
  while {1} {
    set driver [net_driver [[buffer_iterm $inst INPUT] getNet]]
    if {$driver eq "" || ![string match core_clk_*delay_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

proc cluster_middle {cluster} {
  set arrivals {}
  foreach iterm [clock_sinks_below [[buffer_iterm $cluster OUTPUT] getNet]] {
    lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc core_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_cluster_* [$inst getName]]} {
      lappend clusters $inst
    }
  }
  return $clusters
}

proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

# The tree's cells and nets are dont_touch, which also bars connecting their
# pins, so each edit lifts the flag and sets it again.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A delay buffer leaves its chain: its loads go to its input net, whose wire is
# routed again.
proc remove_delay_buffer {inst} {
  set input_net [[buffer_iterm $inst INPUT] getNet]
  set output_net [[buffer_iterm $inst OUTPUT] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    move_load $iterm $input_net
  }
  odb::dbNet_destroy $output_net
  reroute_net $input_net
  $input_net setDoNotTouch $held
}

# A new delay buffer goes in front of the cluster, beside it.
proc add_delay_buffer {cluster name} {
  set block [ord::get_db_block]
  set input [buffer_iterm $cluster INPUT]
  set feed [$input getNet]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  lassign [inst_centre $cluster] x y
  set delay [odb::dbInst_create $block [find_master $::clock_delay_buffer] $name]
  $delay setLocation [dbu $x] [dbu $y]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [buffer_iterm $delay INPUT] connect $feed
  [buffer_iterm $delay OUTPUT] connect $net
  move_load $input $net
  reroute_net $feed
  $feed setDoNotTouch $held
  $net setDoNotTouch $held
  $delay setDoNotTouch 1
}

proc report_core_clusters {label} {
  set middles [lmap cluster [core_clusters] {cluster_middle $cluster}]
  set sinks [clock_sink_arrivals core_clk]
  set arrivals [lmap item $sinks {lindex $item 1}]
  puts [format "clock: %s, cluster middles %.1f to %.1f ps, core_clk sinks %.1f to %.1f ps" $label \
          [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

report_core_clusters "routed"
global_route -start_incremental
set clusters [core_clusters]
set middles [lmap cluster $clusters {cluster_middle $cluster}]
set clock_aim [quantile $middles $clock_aim_share]
set removed 0
set added 0
foreach cluster $clusters middle $middles {
  set buffers [expr {int(round(($middle - $clock_aim) / $clock_delay_step))}]
  set chain [cluster_chain $cluster]
  if {$buffers > 0} {
    foreach inst [lrange $chain 0 [expr {min($buffers, [llength $chain]) - 1}]] {
      remove_delay_buffer $inst
      incr removed
    }
  } else {
    for {set count 0} {$count < -$buffers} {incr count} {
      add_delay_buffer $cluster core_clk_eco_delay_[$cluster getName]_$count
      incr added
    }
  }
}
if {$added > 0} {
  detailed_placement
}
puts "clock: aim [format %.1f $clock_aim] ps, $removed delay buffers removed, $added added"

# Port buffers and the scan enable tree
# The routing stage adds both ahead of detailed routing. Layouts routed
# before that get them here, routed with the clusters' changes.
set buffered_ports [buffer_ports $port_buffer_cell]
if {[llength $buffered_ports] > 0} {
  repair_scan_enable_slew $scan_enable_slew_margin
  detailed_placement
}
global_route -end_incremental
if {[llength $buffered_ports] > 0 || $removed + $added > 0} {
  route_in_detail $eco_route_seconds -output_drc [file join $dir drc_ports.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_wires
}
report_core_clusters "rebalanced and routed"

# Threshold trim
# Each round swaps one buffer of every chain still off the aim by more than
# the lag, to SLVT for a late cluster and to RVT for an early one.
set faster [lib_cell_name [string map {_L _SL} $clock_delay_buffer]]
set slower [lib_cell_name [string map {_L _R} $clock_delay_buffer]]
set regular [find_master $clock_delay_buffer]
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set swaps 0
  foreach cluster [core_clusters] {
    set lag [expr {[cluster_middle $cluster] - $clock_aim}]
    if {abs($lag) <= $clock_trim_lag} {
      continue
    }
    foreach inst [cluster_chain $cluster] {
      if {[$inst getMaster] eq $regular} {
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] [expr {$lag > 0 ? $faster : $slower}]
        $inst setDoNotTouch 1
        incr swaps
        break
      }
    }
  }
  report_core_clusters "trim round $round, $swaps buffers swapped"
  if {$swaps == 0} {
    break
  }
}

# Fabric input hold, with the margin of the setup (setup.tcl)
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min [expr {-$fabric_input_hold_margin}] $fabric_inputs

# Fabric input setup
# Sign-off read -7.6 ps at eight transmit ingress port registers of a layout
# that this stage left at -1.2 ps elsewhere (eco-479-a52be82), because its
# mean clock arrival, from which the fabric budgets count, is not this
# stage's. The fabric inputs' maximum input delay (the functional
# constraints' 340 ps) is raised by this margin for the repair and set back
# after it.
set fabric_input_setup_margin 10
set fabric_input_budget 340
set_input_delay {*}$core_outside -max [expr {$fabric_input_budget + $fabric_input_setup_margin}] $fabric_inputs

# Repair on extracted wires
# Nets of ports under case analysis, the scan enable among them, are buffered
# for slew and load too. The rounds aim 3 ps above 0: aiming at 0, the kept
# round of the layout of 3ef9110 left a clock gate enable of the response
# queue at +0.2 ps.
set eco_setup_margin 3
# Every round that gains is routed. Where each had to close timing or gain
# 0.2% of period and area, rounds 2 and 3 were taken back on the layout of
# 5ab045d and setup stayed at -69.0 ps.
repair_on_extracted_wires \
  -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -design_args {-case_ports} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -route_seconds $eco_route_seconds
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_input_delay {*}$core_outside -max $fabric_input_budget $fabric_inputs

# Late output port registers
# The repair buffers an output port's path but cannot shorten it. Where a
# core_clk register launches a fabric output that still misses setup, and its
# own D pin and output have slack to give, its clock pin moves from its leaf
# buffer to the cluster net above, some 30 ps earlier at SS, inside the
# clusters' spread. On eco-479-f9a10cb the response queue's credit register
# missed fab_tx_credit_rsp[0] by 6.3 ps with 158 ps at its D pin and 30.8 ps
# of hold at its output.
set port_clock_d_slack 60.0
set port_clock_hold_slack 20.0
set early_registers {}
global_route -start_incremental
foreach port [get_ports -filter "direction == output" fab_*] {
  if {[get_property $port slack_max] >= 0} {
    continue
  }
  set path [find_timing_paths -to $port -path_delay max -corner slow]
  set start [get_property $path startpoint]
  set inst [[ord::get_db_block] findInst [get_name [get_property $start instance]]]
  if {$inst eq "NULL"} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set data_iterm [$inst findITerm D]
  if {$clock_iterm eq "NULL" || $data_iterm eq "NULL"} {
    continue
  }
  set leaf_net [$clock_iterm getNet]
  set leaf [net_driver $leaf_net]
  if {$leaf eq "" || ![string match core_clk_leaf_* [$leaf getName]]} {
    continue
  }
  set output_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "direction == output"] {get_property $pin slack_min}]]
  if {[get_property [iterm_pin $data_iterm] slack_max] < $port_clock_d_slack || \
      $output_slack < $port_clock_hold_slack} {
    continue
  }
  set cluster_net [[buffer_iterm $leaf INPUT] getNet]
  set cluster_held [$cluster_net isDoNotTouch]
  set leaf_held [$leaf_net isDoNotTouch]
  $cluster_net setDoNotTouch 0
  $leaf_net setDoNotTouch 0
  move_load $clock_iterm $cluster_net
  reroute_net $cluster_net
  reroute_net $leaf_net
  $cluster_net setDoNotTouch $cluster_held
  $leaf_net setDoNotTouch $leaf_held
  lappend early_registers [$inst getName]
}
global_route -end_incremental
puts "clock: [llength $early_registers] output port registers moved above their leaf buffers: $early_registers"

# The router's last word on the ECO
set drc_report [file join $dir drc.rpt]
route_in_detail $last_route_seconds -output_drc $drc_report -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
set drc_count [drc_report_count $drc_report]
set unrouted [unrouted_nets]
foreach name [lrange $unrouted 0 19] {
  puts "unrouted: $name"
}
set wiring_faults [check_wiring]

filler_placement $fill_cells
global_connect
check_placement -verbose

set extracted 1
if {[catch {extract_wires} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
  set extracted 0
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > [file join $dir clock_skew_$corner.rpt]
}
report_clock_arrivals 6_eco
report_stage 6_eco
add_to_summary 6_eco [dict create \
  ports_buffered [llength $buffered_ports] \
  early_port_registers [llength $early_registers] \
  drc_count $drc_count \
  extracted $extracted \
  unrouted_nets [llength $unrouted] \
  wiring_faults $wiring_faults]
write_stage 6_eco
