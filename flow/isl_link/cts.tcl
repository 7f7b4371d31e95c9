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

estimate_parasitics -placement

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

# Clock gates
# Every gate is copied, one copy for each compact group of its registers,
# each at its group's centre with the same enable, and every copy drives its
# registers with no tree below. A gate over a wide spread of registers (the
# transmit CRC stage gate clocked 1,744 registers over 284 x 170 um) would
# otherwise need a deep tree, to which every tap's tree is padded. Inner gates
# go first, so that an outer gate groups their copies. The copies are made
# before the clock distribution, so that each hangs on the tap of its place.
set gate_master [find_master $clock_gate_cell]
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
    $inst swapMaster $gate_master
    set made [split_clock_gate $inst $clock_gate_span $clock_gate_loads $clock_gate_least]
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

# core_clk port registers
# Every register on a fabric port path within the first column of tiles hangs
# on a port tap of its own near the west edge, whose clusters are balanced
# like the others, so that the port registers stay near the mean arrival. A
# gate whose loads include port registers gets a copy for them. The few port
# registers that placement put further east stay on their own tiles, since a
# port tap's wire out to them made them the latest sinks of the tree.
set core_net [[$block findBTerm core_clk] getNet]
set port_registers [port_register_iterms core_clk fab_*]
set port_reach [expr {$notch_x / 4.0}]
set port_sinks {}
set port_left {}
set port_far 0
set port_gates [dict create]
foreach iterm $port_registers {
  if {[lindex [iterm_centre $iterm] 0] >= $port_reach} {
    incr port_far
    continue
  }
  set net [$iterm getNet]
  if {$net eq $core_net} {
    lappend port_sinks $iterm
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [[$driver findITerm CLK] getNet] ne $core_net} {
    lappend port_left [[$iterm getInst] getName]
    continue
  }
  dict lappend port_gates [$driver getName] $iterm
}
set port_gate_copies 0
dict for {name iterms} $port_gates {
  set gate [$block findInst $name]
  if {[llength $iterms] == [llength [gated_loads $gate]]} {
    lappend port_sinks [$gate findITerm CLK]
    continue
  }
  set copy [copy_clock_gate $gate ${name}_port]
  set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_port]
  [$copy findITerm GCLK] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [iterm_centroid $iterms] x y
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  lappend port_sinks [$copy findITerm CLK]
  incr port_gate_copies
}
puts "clock: [llength $port_registers] core_clk port registers, $port_far beyond the first tiles, [dict size $port_gates] gates above them, $port_gate_copies gate copies made for them"
foreach name $port_left {
  puts "clock: port register $name stays on its tile, behind a gate that is not on core_clk"
}

# core_clk trunk
# From the pin to the root buffer, with an entry buffer just inside the pin,
# on M6 and M7 at double width and spacing, as is the rest of the
# distribution down to the taps.
set trunk_master [find_master $clock_trunk_buffer]
set tap_master [find_master $clock_tap_buffer]
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set core_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $port_sinks} {
    lappend core_sinks $iterm
  }
}
foreach iterm [concat $core_sinks $port_sinks] {
  $iterm disconnect
}

# Geometry of the distribution
# The west block (x < notch_x) is cut into 4 x 4 tiles, the leg into 2 x 2,
# which are W/6 x H/4 each while the notch is at (2W/3, H/2), and each tile has
# a tap. The west block is reached through a buffer at its centre and four
# quadrant buffers, the leg through a repeater and a buffer at its centre, so
# that every tap is four buffers below the root.
set west_x [expr {$notch_x / 2.0}]
set west_y [expr {$die_height / 2.0}]
set west_tile_width [expr {$notch_x / 4.0}]
set west_tile_height [expr {$die_height / 4.0}]
set leg_x [expr {($notch_x + $die_width) / 2.0}]
set leg_y [expr {$notch_y / 2.0}]
set leg_tile_width [expr {($die_width - $notch_x) / 2.0}]
set leg_tile_height [expr {$notch_y / 2.0}]

# The root stands on y = H/2 where the way to every tap is the same length,
# so that the tree is balanced by its wires: the west block's own tree is
# deeper than the leg's by one quadrant level, and the leg lies further off.
set west_below [expr {($west_tile_width + $west_tile_height) * 1.5}]
set leg_below [expr {($leg_tile_width + $leg_tile_height) * 0.5}]
set root_y [expr {$die_height / 2.0}]
set root_x [expr {($leg_x + abs($root_y - $leg_y) + $leg_below + $west_x - $west_below) / 2.0}]
set root_x [expr {min($leg_x, max($west_x, $root_x))}]
puts "clock: core_clk root at ([format %.1f $root_x], [format %.1f $root_y])"

# Each sink goes to the tap of the tile that holds it. Taps are named by
# block, column and row (west_1_2).
set tap_sinks [dict create]
foreach iterm $core_sinks {
  lassign [iterm_centre $iterm] x y
  if {$x < $notch_x} {
    set block_name west
    set width $west_tile_width
    set height $west_tile_height
    set x0 0.0
  } else {
    set block_name leg
    set width $leg_tile_width
    set height $leg_tile_height
    set x0 $notch_x
  }
  set columns [expr {$block_name eq "west" ? 4 : 2}]
  set column [expr {min($columns - 1, max(0, int(floor(($x - $x0) / $width))))}]
  set row [expr {min($columns - 1, max(0, int(floor($y / $height))))}]
  dict lappend tap_sinks ${block_name}_${column}_${row} $iterm
}

proc distribution_buffer {master name x y feed} {
  set buffer [new_clock_buffer $master $name $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  feed_from $buffer $feed
  drive_net $buffer $net
  return $net
}

# Trunk
lassign [port_location core_clk] pin_x pin_y
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set entry [new_clock_buffer $trunk_master core_clk_entry [expr {min(max($pin_x, $core_x0 + 1.0), $core_x1 - 1.0)}] \
             [expr {min(max($pin_y, $core_y0 + 1.0), $core_y1 - 1.0)}]]
feed_from $entry $core_net
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set pieces [expr {max(1, int(ceil($trunk_length / $clock_trunk_repeat)))}]
set previous $entry
set trunk_nets {core_clk}
for {set piece 1} {$piece < $pieces} {incr piece} {
  set share [expr {double($piece) / $pieces}]
  set net [odb::dbNet_create $block core_clk_trunk_$piece]
  drive_net $previous $net
  lappend trunk_nets [$net getName]
  set previous [new_clock_buffer $trunk_master core_clk_repeater_$piece \
                  [expr {$pin_x + ($root_x - $pin_x) * $share}] [expr {$pin_y + ($root_y - $pin_y) * $share}]]
  feed_from $previous $net
}
set net [odb::dbNet_create $block core_clk_trunk_$pieces]
drive_net $previous $net
lappend trunk_nets [$net getName]
set root_net [distribution_buffer $trunk_master core_clk_root $root_x $root_y $net]
set distribution_nets [list $root_net]

# West block: centre, quadrants, tiles, taps
set tap_nets [dict create]
set west_net [distribution_buffer $trunk_master core_clk_west $west_x $west_y $root_net]
lappend distribution_nets $west_net
foreach quadrant_x {0 1} {
  foreach quadrant_y {0 1} {
    set x [expr {$west_x + ($quadrant_x - 0.5) * 2.0 * $west_tile_width}]
    set y [expr {$west_y + ($quadrant_y - 0.5) * 2.0 * $west_tile_height}]
    set quadrant_net [distribution_buffer $trunk_master core_clk_quadrant_${quadrant_x}_$quadrant_y $x $y $west_net]
    lappend distribution_nets $quadrant_net
    foreach column [list [expr {2 * $quadrant_x}] [expr {2 * $quadrant_x + 1}]] {
      foreach row [list [expr {2 * $quadrant_y}] [expr {2 * $quadrant_y + 1}]] {
        dict set tile_feeds west_${column}_$row $quadrant_net
      }
    }
  }
}

# Leg: a repeater half way, going south first so that it stays off the
# notch's edge, then the centre and the tiles
set leg_length [expr {abs($leg_x - $root_x) + abs($root_y - $leg_y)}]
set half [expr {$leg_length / 2.0}]
set drop [expr {abs($root_y - $leg_y)}]
if {$half <= $drop} {
  set repeater_x $root_x
  set repeater_y [expr {$root_y - $half}]
} else {
  set repeater_x [expr {$root_x + $half - $drop}]
  set repeater_y $leg_y
}
set leg_feed [distribution_buffer $trunk_master core_clk_leg_repeater $repeater_x $repeater_y $root_net]
set leg_net [distribution_buffer $trunk_master core_clk_leg $leg_x $leg_y $leg_feed]
lappend distribution_nets $leg_feed $leg_net
foreach column {0 1} {
  foreach row {0 1} {
    dict set tile_feeds leg_${column}_$row $leg_net
  }
}

dict for {tile feed} $tile_feeds {
  if {![dict exists $tap_sinks $tile]} {
    puts "clock: core_clk tile $tile has no sinks"
    continue
  }
  lassign [split $tile _] block_name column row
  if {$block_name eq "west"} {
    set x [expr {($column + 0.5) * $west_tile_width}]
    set y [expr {($row + 0.5) * $west_tile_height}]
  } else {
    set x [expr {$notch_x + ($column + 0.5) * $leg_tile_width}]
    set y [expr {($row + 0.5) * $leg_tile_height}]
  }
  set tap_net [distribution_buffer $trunk_master core_clk_tap_$tile $x $y $feed]
  foreach iterm [dict get $tap_sinks $tile] {
    $iterm connect $tap_net
  }
  dict set tap_nets $tile $tap_net
}

# Port taps
# One for each row of west tiles, beside the tap of the row's first tile and
# fed from the same quadrant buffer, at the centre of its registers.
set row_ports [dict create]
foreach iterm $port_sinks {
  lassign [iterm_centre $iterm] x y
  set row [expr {min(3, max(0, int(floor($y / $west_tile_height))))}]
  dict lappend row_ports $row $iterm
}
dict for {row iterms} $row_ports {
  lassign [iterm_centroid $iterms] x y
  set tap_net [distribution_buffer $trunk_master core_clk_port_$row $x $y [dict get $tile_feeds west_0_$row]]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  dict set tap_nets port_$row $tap_net
}

# Trees below the taps
# Every register hangs on a gate copy or on a leaf buffer, each with at most
# the gate count of registers within the gate span, and these hang in groups
# on cluster buffers that the tap drives, so that every register is three
# cells below its tap. The tree builder put a root buffer and two levels of
# its own under each tap, where one cluster level serves.
set leaf_master [find_master $clock_leaf_buffer]
set cluster_master [find_master $clock_cluster_buffer]
set leaf_count 0
set cluster_nets [dict create]
dict for {name net} $tap_nets {
  set registers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    } else {
      lappend registers $iterm
    }
  }
  set group_number 0
  foreach group [split_by_span $registers $clock_gate_span $clock_gate_loads 1] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [iterm_centroid $group] x y
    set leaf [new_clock_buffer $leaf_master core_clk_leaf_${name}_[incr group_number] $x $y]
    set leaf_net [odb::dbNet_create $block [$leaf getName]_out]
    drive_net $leaf $leaf_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    feed_from $leaf $net
    lappend loads [buffer_iterm $leaf INPUT]
    incr leaf_count
  }
  set group_number 0
  set inputs {}
  foreach group [split_by_span $loads $clock_cluster_span $clock_cluster_loads 1] {
    lassign [iterm_centroid $group] x y
    set cluster [new_clock_buffer $cluster_master core_clk_cluster_${name}_[incr group_number] $x $y]
    set cluster_net [odb::dbNet_create $block [$cluster getName]_out]
    drive_net $cluster $cluster_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $cluster_net
    }
    feed_from $cluster $net
    lappend inputs [buffer_iterm $cluster INPUT]
    dict set cluster_nets ${name}_$group_number $cluster_net
  }

  # The tap moves from the tile's centre to the centre of its clusters, which
  # evens the wire out to them.
  lassign [iterm_centroid $inputs] x y
  set tap [[$net getFirstOutput] getInst]
  $tap setLocation [dbu $x] [dbu $y]
  puts "clock: core_clk tap $name, [llength $registers] registers on their own, [llength $loads] gates and leaves, $group_number clusters"
}
puts "clock: core_clk local trees of [dict size $cluster_nets] cluster and $leaf_count leaf buffers"
set tree_nets {}

foreach net_name [concat $trunk_nets [lmap net $distribution_nets {$net getName}]] {
  assign_ndr -ndr clock_trunk -net $net_name
  keep_net_layers $net_name $clock_layers
}
puts "clock: core_clk distribution of [llength $distribution_nets] nets to [dict size $tap_nets] taps"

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
  set spine [new_clock_buffer [find_master $clock_spine_buffer] tx_clk_spine_$side $spine_x $clock_tap_height]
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

detailed_placement

# Trees
# A gate copy with more registers than the count would get a tree of its own
# first, so that the trees above it count the time behind it.
set gated_nets {}
set direct_gates 0
foreach inst [insts_of_masters ICG*] {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < 2} {
    continue
  }
  if {[llength [gated_loads $inst]] <= $clock_gate_loads} {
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

# The trunks and the upper levels of the trees keep to M6 and M7, and the
# estimates follow them there.
keep_clock_trunks
estimate_parasitics -placement

# Balance
# The core_clk clusters and the tx_clk lane taps are built apart, so the early
# ones are held back to the latest.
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

# Delay buffers go in front of the driver of each early net until the middle
# of its latency range comes within a step of the latest middle before any
# were added. Each round gives every net that is still early one buffer, and
# the estimates are redone once a round for all nets, which keeps the stage's
# time down with some 300 clusters. The aim stays fixed, so that a buffer
# that overshoots does not draw the other nets after it. An aim can be given,
# and the one used is returned.
proc balance_clock_nets {nets prefix {aim ""}} {
  set block [ord::get_db_block]
  set delay_master [find_master $::clock_delay_buffer]
  set added [dict create]
  set drivers [dict create]
  set middles [dict create]
  set target 0.0
  dict for {name net} $nets {
    dict set added $name 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers $name [$iterm getInst]
      }
    }
    lassign [branch_latency $net] low high middle
    dict set middles $name $middle
    set target [expr {max($target, $middle)}]
  }
  if {$aim ne ""} {
    set target $aim
  }
  for {set round 0} {$round < $::clock_balance_limit} {incr round} {
    set round_added [dict create]
    dict for {name net} $nets {
      if {$target - [dict get $middles $name] < $::clock_balance_step} {
        continue
      }
      set driver [dict get $drivers $name]
      set input [buffer_iterm $driver INPUT]
      set feed [$input getNet]
      lassign [inst_centre $driver] x y
      dict incr added $name
      set number [dict get $added $name]
      set delay [new_clock_buffer $delay_master ${prefix}_delay_${name}_$number $x $y]
      set delay_net [odb::dbNet_create $block ${prefix}_delay_${name}_${number}_out]
      $input disconnect
      feed_from $delay $feed
      drive_net $delay $delay_net
      $input connect $delay_net
      dict set drivers $name $delay
      dict set round_added $name 1
    }
    if {[dict size $round_added] == 0} {
      break
    }

    # The new buffers are legalized before they are timed, since a chain
    # pushed aside by the legalizer ran up to 40 ps a buffer.
    detailed_placement
    estimate_parasitics -placement
    set gained 0.0
    dict for {name net} $nets {
      lassign [branch_latency $net] low high middle
      if {[dict exists $round_added $name]} {
        set gained [expr {$gained + $middle - [dict get $middles $name]}]
      }
      dict set middles $name $middle
    }
    set buffers [dict size $round_added]
    puts "clock: $prefix balance round [expr {$round + 1}], $buffers delay buffers, [format %.1f [expr {$gained / $buffers}]] ps each"
  }
  dict for {name net} $nets {
    lassign [branch_latency $net] low high middle
    puts "clock: $prefix $name, latency [format %.1f $low] to [format %.1f $high] ps, [dict get $added $name] delay buffers"
  }
  return $target
}

# Arrival at SS at the input of each buffer of the core_clk distribution and
# the latency range below each tap
proc report_distribution {file taps} {
  set handle [open $file w]
  puts $handle [format "%-36s %9s %9s" buffer x_um arrival_ps]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^core_clk_(entry|repeater|root|west|leg|quadrant|tile|tap|port)} $name]} {
      continue
    }
    set input [buffer_iterm $inst INPUT]
    set pin [get_pins $name/[[$input getMTerm] getName]]
    lassign [inst_centre $inst] x y
    puts $handle [format "%-36s %9s %9.1f" $name "[format %.1f $x],[format %.1f $y]" [get_property $pin arrival_max_rise]]
  }
  puts $handle ""
  puts $handle [format "%-20s %7s %9s %9s" tap sinks low_ps high_ps]
  dict for {name net} $taps {
    lassign [branch_latency $net] low high middle
    puts $handle [format "%-20s %7d %9.1f %9.1f" $name [llength [clock_sinks_below $net]] $low $high]
  }
  close $handle
}

set dir [stage_report_dir 3_cts]
report_distribution [file join $dir clock_distribution_built.txt] $tap_nets
set core_aim [balance_clock_nets $cluster_nets core_clk]
balance_clock_nets $lane_nets tx_clk
report_distribution [file join $dir clock_distribution.txt] $tap_nets

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own, so that its 25 fF stay off the
# tree. The buffer is fed from one of the nets above the nearest leaf buffer
# of the core_clk tree, outside any clock gate, chosen so that the pin is
# clocked about the planned advance ahead of the registers.
set leaf_drivers {}
dict for {name net} $tap_nets {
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
detailed_placement
estimate_parasitics -placement

# Setup repair resizes and moves registers, which spread the clusters' middles
# over 38 ps where the balance had left them within a step. The clusters that
# came out early are held back again to the aim of the first balance, not to
# the latest cluster after repair, so that the insertion does not grow.
set clock_cells [get_cells -quiet core_clk_*]
unset_dont_touch $clock_cells
balance_clock_nets $cluster_nets core_clk_repair $core_aim
set_dont_touch [get_cells -quiet core_clk_*]

choose_sram_levels $sram_taps
detailed_placement
estimate_parasitics -placement

# Repair at FF for hold
# The fabric inputs get the margin of setup.tcl, since this repair times
# both corners in one session and reads their hold optimistically.
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min [expr {-$fabric_input_hold_margin}] $fabric_inputs
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}$core_outside -min 0 $fabric_inputs
detailed_placement
check_placement -verbose

report_cts -out_file [file join $dir cts.rpt]
report_clock_arrivals 3_cts
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > [file join $dir clock_skew_$corner.rpt]
  report_clock_latency -corner $corner -digits 1 > [file join $dir clock_latency_$corner.rpt]
}
report_stage 3_cts
write_stage 3_cts
