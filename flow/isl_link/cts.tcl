# Stage 3: clock trees, then setup and hold repair on the propagated clocks

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

load_stage 2_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, whose resistance the tree will see, in
# place of the platform's mean over the layers.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Enable slack of each clock gate at SS with ideal clocks, before the trees
estimate_parasitics -placement
set fast_gates {}
foreach inst [insts_of_masters ICG*] {
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $clock_gate_critical_slack
      && [llength [gated_loads $inst]] > $clock_gate_fast_loads} {
    lappend fast_gates [$inst getName]
  }
}
puts "clock: [llength $fast_gates] clock gates with less than $clock_gate_critical_slack ps of enable slack"

proc new_clock_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive_net {inst net} {
  [buffer_iterm $inst OUTPUT] connect $net
}

proc feed_from {inst net} {
  [buffer_iterm $inst INPUT] connect $net
}

proc scaled_point {point} {
  lassign $point x y
  return [list [expr {$x * $::die_width / $::reference_width}] [expr {$y * $::die_height / $::reference_height}]]
}

proc scaled_box {box} {
  lassign $box x0 y0 x1 y1
  lassign [scaled_point [list $x0 $y0]] sx0 sy0
  lassign [scaled_point [list $x1 $y1]] sx1 sy1
  return [list $sx0 $sy0 $sx1 $sy1]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM clock pins
# The tree builder would put them on a macro tree of their own, far from the
# flops' timing. They are taken off core_clk here and hung on the finished
# tree one buffer above the flops, so that they are clocked ahead of the flops
# that drive them, which their hold needs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "SRAM [$inst getName] has no clock net"
    }
    lappend srams [list $inst [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

# core_clk trunk
# From the pin on the west edge to the root buffer in the centre, with an
# entry buffer at the pin, on M6 and M7 at double width and spacing.
set trunk_master [find_master $clock_trunk_buffer]
set branch_master [find_master $clock_branch_buffer]
set tap_master [find_master $clock_tap_buffer]
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set core_net [[$block findBTerm core_clk] getNet]
set core_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_sinks $iterm
  }
}
lassign [port_location core_clk] pin_x pin_y
set entry [new_clock_buffer $trunk_master core_clk_entry [expr {$pin_x + 2.0}] $pin_y]
lassign [scaled_point $clock_root_point] root_x root_y
set root [new_clock_buffer $trunk_master core_clk_root $root_x $root_y]
set root_net [odb::dbNet_create $block core_clk_root_out]
foreach iterm $core_sinks {
  $iterm disconnect
}
feed_from $entry $core_net

# Repeaters split the trunk into pieces no longer than the repeat length.
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set pieces [expr {max(1, int(ceil($trunk_length / $clock_trunk_repeat)))}]
set previous $entry
set trunk_nets {core_clk}
for {set piece 1} {$piece <= $pieces} {incr piece} {
  set net [odb::dbNet_create $block core_clk_trunk_$piece]
  drive_net $previous $net
  lappend trunk_nets [$net getName]
  if {$piece < $pieces} {
    set share [expr {double($piece) / $pieces}]
    set repeater [new_clock_buffer $trunk_master core_clk_repeater_$piece \
                    [expr {$pin_x + ($root_x - $pin_x) * $share}] [expr {$pin_y + ($root_y - $pin_y) * $share}]]
    feed_from $repeater $net
    set previous $repeater
  } else {
    feed_from $root $net
  }
}
drive_net $root $root_net
lappend trunk_nets [$root_net getName]

# core_clk branches
# Each sink goes to the branch whose box holds it. A branch buffer stands on
# the way from the root to its sinks' centre, at most the branch reach from
# the root, so that the four branches start alike.
set branch_sinks [dict create]
foreach iterm $core_sinks {
  lassign [iterm_centre $iterm] x y
  set branch ""
  foreach {name box} $clock_branches {
    lassign [scaled_box $box] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set branch $name
      break
    }
  }
  if {$branch eq ""} {
    error "core_clk sink [[$iterm getInst] getName] at ($x, $y) lies in no branch"
  }
  dict lappend branch_sinks $branch $iterm
}
set tree_nets {}
set branch_nets [dict create]
foreach {name box} $clock_branches {
  if {![dict exists $branch_sinks $name]} {
    error "core_clk branch $name has no sinks"
  }
  set sinks [dict get $branch_sinks $name]
  lassign [iterm_centroid $sinks] centre_x centre_y
  set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
  set share [expr {$distance > $clock_branch_reach ? $clock_branch_reach / $distance : 1.0}]
  set x [expr {$root_x + ($centre_x - $root_x) * $share}]
  set y [expr {$root_y + ($centre_y - $root_y) * $share}]
  set buffer [new_clock_buffer $branch_master core_clk_branch_$name $x $y]
  set net [odb::dbNet_create $block core_clk_branch_${name}_out]
  feed_from $buffer $root_net
  drive_net $buffer $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  dict set branch_nets $name $net
  puts "clock: core_clk branch $name, [llength $sinks] sinks"
}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
  keep_net_layers $net_name $clock_layers
}

# tx_clk spine
# Two spine buffers at W/4 and 3W/4 along the lane band, each feeding the
# tap buffers of its eight lanes.
set tx_net [[$block findBTerm tx_clk] getNet]
set tx_sinks {}
foreach iterm [$tx_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tx_sinks $iterm
  }
}
foreach iterm $tx_sinks {
  $iterm disconnect
}
lassign [port_location tx_clk] pin_x pin_y
set tx_root [new_clock_buffer $trunk_master tx_clk_root $pin_x [expr {$pin_y + $clock_tap_height}]]
set spine_root [odb::dbNet_create $block tx_clk_root_out]
feed_from $tx_root $tx_net
drive_net $tx_root $spine_root
set slice [expr {$die_width / $lane_count}]
set half_lanes [expr {$lane_count / 2}]
set lane_nets [dict create]
foreach side {west east} first [list 0 $half_lanes] {
  set spine_x [expr {($first + $half_lanes / 2.0) * $slice}]
  set spine [new_clock_buffer $branch_master tx_clk_spine_$side $spine_x $clock_tap_height]
  set spine_net [odb::dbNet_create $block tx_clk_spine_${side}_out]
  feed_from $spine $spine_root
  drive_net $spine $spine_net
  assign_ndr -ndr clock_trunk -net [$spine_net getName]
  keep_net_layers [$spine_net getName] $clock_layers
  for {set lane $first} {$lane < $first + $half_lanes} {incr lane} {
    set tap [new_clock_buffer $tap_master tx_clk_lane_$lane [expr {($lane + 0.5) * $slice}] $clock_tap_height]
    set lane_net [odb::dbNet_create $block tx_clk_lane_${lane}_out]
    feed_from $tap $spine_net
    drive_net $tap $lane_net
    dict set lane_nets $lane $lane_net
  }
}
assign_ndr -ndr clock_trunk -net [$spine_root getName]
keep_net_layers [$spine_root getName] $clock_layers
foreach iterm $tx_sinks {
  lassign [iterm_centre $iterm] x y
  set lane [expr {min($lane_count - 1, max(0, int(floor($x / $slice))))}]
  $iterm connect [dict get $lane_nets $lane]
}
# A lane without sinks loses its tap.
dict for {lane net} $lane_nets {
  if {[llength [$net getITerms]] < 2} {
    puts "clock: tx_clk lane $lane has no sinks, its tap is removed"
    set tap [$block findInst tx_clk_lane_$lane]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    dict unset lane_nets $lane
    continue
  }
  lappend tree_nets [$net getName]
}

# Lane and register clocks get trees from their pins.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend tree_nets [[[$block findBTerm "rx_clk\[$lane\]"] getNet] getName]
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]

# Clock gates
# A gate whose registers spread widely needs a deep tree below it, and every
# other branch is padded to match (the transmit CRC stage gate clocked 1,744
# registers over 284 x 170 um). Such a gate is copied, one copy for each
# compact group of its registers, each at its group's centre with the same
# enable. Inner gates go first, so that an outer gate groups their copies.
set gate_master [find_master $clock_gate_cell]
set fast_gate_master [find_master $clock_gate_fast_cell]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set sinks_before [lmap name $clock_names {llength [clock_sinks_below [clock_port_net $name]]}]
foreach pass {inner outer} {
  set copies 0
  set split 0
  foreach inst [insts_of_masters ICG*] {
    set nested 0
    foreach iterm [gated_loads $inst] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set nested 1
      }
    }
    if {($pass eq "inner") == $nested} {
      continue
    }
    if {[$inst getName] in $fast_gates} {
      $inst swapMaster $fast_gate_master
      set made [split_clock_gate $inst $clock_gate_fast_span $clock_gate_fast_loads $clock_gate_least]
    } else {
      $inst swapMaster $gate_master
      set made [split_clock_gate $inst $clock_gate_span $clock_gate_loads $clock_gate_least]
    }
    if {$made > 0} {
      incr split
      incr copies $made
    }
  }
  puts "clock: $split clock gates split into $copies more copies ($pass pass)"
}
foreach name $clock_names before $sinks_before {
  set after [llength [clock_sinks_below [clock_port_net $name]]]
  if {$after != $before} {
    error "$name reaches $after sinks after the gates were split, $before before"
  }
}

detailed_placement

# Trees
# The trees below the clock gates come first, so that the trees above them
# count the time behind each gate when they are balanced. A gate that drives
# a wide spread of registers may be copied, so that no gated tree runs deeper
# than those beside it. The copies of gates with critical enables drive
# their registers directly.
set gated_nets {}
set direct_gates 0
foreach inst [insts_of_masters ICG*] {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < 2} {
    continue
  }
  if {[$inst getMaster] eq $fast_gate_master && [llength [gated_loads $inst]] <= $clock_gate_fast_loads} {
    incr direct_gates
    continue
  }
  lappend gated_nets [$gated getName]
}
puts "clock: $direct_gates clock gates drive their registers with no tree"
set tree_buffers [lmap pattern $clock_tree_buffers {lib_cell_name $pattern}]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -clone_clock_gates
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -clone_clock_gates
set_propagated_clock [all_clocks]

# The upper levels of the core_clk tree keep to M6 and M7, and the estimates
# follow them there. The tree was sized on M5 wires, so that its levels now
# come out earlier than built, by about the same time in each branch.
set upper_nets [clock_upper_nets $root_net]
foreach net $upper_nets {
  keep_net_layers [$net getName] $clock_layers
}
puts "clock: [llength $upper_nets] upper core_clk nets on $clock_layers"
estimate_parasitics -placement

# Branch balance
# The core_clk branches and the tx_clk lane taps are built apart, so the
# early ones are held back to the latest.
proc branch_latency {net} {
  set arrivals {}
  foreach iterm [clock_sinks_below $net] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock sinks below [$net getName]"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list $low $high [expr {($low + $high) / 2.0}]]
}

# Delay buffers go in front of the driver of each early net, one at a time,
# until the middle of its latency range comes within a step of the latest.
proc balance_clock_nets {nets prefix} {
  set block [ord::get_db_block]
  set delay_master [find_master $::clock_delay_buffer]
  set latest 0.0
  dict for {name net} $nets {
    lassign [branch_latency $net] low high middle
    set latest [expr {max($latest, $middle)}]
  }
  dict for {name net} $nets {
    set added 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    while {1} {
      lassign [branch_latency $net] low high middle
      set early [expr {$latest - $middle}]
      if {$early < $::clock_balance_step || $added >= $::clock_balance_limit} {
        break
      }
      set input [buffer_iterm $driver INPUT]
      set feed [$input getNet]
      lassign [inst_centre $driver] x y
      set delay [new_clock_buffer $delay_master ${prefix}_delay_${name}_[incr added] $x $y]
      set delay_net [odb::dbNet_create $block ${prefix}_delay_${name}_${added}_out]
      $input disconnect
      feed_from $delay $feed
      drive_net $delay $delay_net
      $input connect $delay_net
      set driver $delay
      estimate_parasitics -placement
    }
    lassign [branch_latency $net] low high middle
    puts "clock: $prefix $name, latency [format %.1f $low] to [format %.1f $high] ps, $added delay buffers"
  }
}

balance_clock_nets $branch_nets core_clk
balance_clock_nets $lane_nets tx_clk

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own, so that its 25 fF stay off the
# tree. The buffer is fed from one of the nets above the nearest leaf buffer
# of the core_clk tree, outside any clock gate, chosen so that the pin is
# clocked about the planned advance ahead of the registers.
set leaf_drivers {}
dict for {name net} $branch_nets {
  foreach driver [clock_leaf_drivers $net 0] {
    lappend leaf_drivers $driver
  }
}

# Nets from a leaf buffer's input up to the root net, nearest first
proc tree_nets_above {leaf} {
  set nets {}
  set inst $leaf
  while {1} {
    set net [[buffer_iterm $inst INPUT] getNet]
    lappend nets $net
    if {[$net getName] eq "core_clk_root_out"} {
      return $nets
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [clock_stage_output $driver] eq ""} {
      return $nets
    }
    set inst $driver
  }
}

set sram_master [find_master $clock_sram_buffer]
set sram_taps {}
set sram_count 0
foreach item $srams {
  lassign $item inst net_name
  if {$net_name ne "core_clk"} {
    error "SRAM [$inst getName] is clocked by $net_name, not core_clk"
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set nearest ""
  set best 1e9
  foreach driver $leaf_drivers {
    lassign [inst_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of core_clk for SRAM [$inst getName]"
  }
  set name core_clk_sram_[incr sram_count]
  set buffer [new_clock_buffer $sram_master $name $pin_x $pin_y]
  set net [odb::dbNet_create $block ${name}_out]
  drive_net $buffer $net
  $clock_pin connect $net
  set above [tree_nets_above $nearest]
  feed_from $buffer [lindex $above 0]
  lappend sram_taps [list $inst $buffer $above]
}
detailed_placement
estimate_parasitics -placement

# A level of the tree is worth about 40 ps, more than the window, so each tap
# tries the lowest few levels and keeps the one closest to the advance, but
# none further ahead than the limit while a level within it exists, since
# the SRAM pins count in the tree's skew. The choice is made again after
# setup repair, which moves the registers' mean.
proc choose_sram_levels {sram_taps} {
  set register_mean [mean_register_arrival [clock_sink_arrivals core_clk]]
  foreach tap $sram_taps {
    lassign $tap inst buffer above
    set pin [get_pins [$inst getName]/clk]
    set input [buffer_iterm $buffer INPUT]
    set cell [get_cells [$buffer getName]]
    unset_dont_touch $cell
    set best_level 0
    set best_miss 1e9
    for {set level 0} {$level < min($::clock_sram_levels, [llength $above])} {incr level} {
      $input disconnect
      $input connect [lindex $above $level]
      estimate_parasitics -placement
      set advance [expr {$register_mean - [get_property $pin arrival_max_rise]}]
      set miss [expr {abs($advance - $::clock_sram_advance)}]
      if {$advance > $::clock_sram_advance_limit} {
        set miss [expr {$miss + 1000.0}]
      }
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_level $level
      }
    }
    $input disconnect
    $input connect [lindex $above $best_level]
    set_dont_touch $cell
    estimate_parasitics -placement
    set advance [expr {$register_mean - [get_property $pin arrival_max_rise]}]
    puts "clock: SRAM [$inst getName] [format %.1f $advance] ps ahead, [expr {$best_level + 1}] levels above the leaf"
  }
}
choose_sram_levels $sram_taps

# The hand-built parts of the trees stay as they are through repair.
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]] || [string match tx_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Constraints behind the tree
read_constraints_behind_tree
estimate_parasitics -placement

# Repair at SS for setup
repair_timing -setup

choose_sram_levels $sram_taps
detailed_placement
estimate_parasitics -placement

# Repair at FF for hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set dir [stage_report_dir 3_cts]
report_cts -out_file [file join $dir cts.rpt]
report_clock_arrivals 3_cts
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > [file join $dir clock_skew_$corner.rpt]
  report_clock_latency -corner $corner -digits 1 > [file join $dir clock_latency_$corner.rpt]
}
report_stage 3_cts
write_stage 3_cts
