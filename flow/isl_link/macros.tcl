# Macro placement: queue units, replay buffer and the gaps between them

set queue_master_db [[ord::get_db] findMaster $queue_master]
set ram_width [microns [$queue_master_db getWidth]]
set ram_height [microns [$queue_master_db getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Queue units
# A unit is two SRAMs facing each other across the channel that holds the
# unit's staging and read registers: the low half on the west with its pins
# turned east (MY), the high half on the east with its pins west (R0).
proc place_queue_unit {direction class x y channel} {
  set low [find_one_macro $::queue_master [format $::queue_name_pattern $direction $class low]]
  set high [find_one_macro $::queue_master [format $::queue_name_pattern $direction $class high]]
  set low_x [snap_site_x $x]
  set high_x [snap_site_x [expr {$low_x + $::ram_width + $channel}]]
  set y [macro_row_y [$low getMaster] $y]
  place_macro_at $low $low_x $y MY
  place_macro_at $high $high_x $y R0
  return [expr {$high_x + $::ram_width}]
}

# The units of a row stand flush, and the width that the region leaves goes
# into their channels. A unit's logic is two to three times the area of a
# 14 um channel. With gaps between the units, the rest was placed in the gaps
# behind the SRAMs and wired to the channel over them on M6 alone, which
# made the worst global-route congestion of the die.
# The east row ends flush with the core's edge so that no short row is left
# there.
set columns 2
foreach {region units} $queue_units {
  lassign [region_box $region] region_x0 region_y0 region_x1 region_y1
  if {$region eq "south_row_east"} {
    set region_x1 [expr {$core_x1 - 0.2}]
  }
  set room [expr {$region_x1 - $region_x0 - 2 * $columns * $ram_width}]
  set channel [snap_down [expr {($room - $columns * $macro_back_space) / $columns - 3 * $site_width}] $site_width]
  if {$channel < $queue_channel} {
    error "region $region leaves $channel um for each queue channel, $queue_channel um needed"
  }
  set unit_width [expr {2 * $ram_width + $channel}]
  if {$region eq "south_row_east"} {
    set region_x0 [expr {$region_x1 - $columns * ($unit_width + 2 * $site_width + $macro_back_space)}]
  }
  set rows [expr {([llength $units] / 2 + $columns - 1) / $columns}]
  # A row can move up by eight rows to put its pins on the tracks.
  set row_room [expr {$region_y1 - $region_y0 - $rows * $ram_height - 8 * $row_height}]
  set row_gap [expr {$rows > 1 ? max(0.0, $row_room / ($rows - 1)) : 0.0}]
  set start_x [snap_down $region_x0 $site_width $core_margin]
  set index 0
  foreach {direction class} $units {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    if {$column == 0} {
      set x $start_x
    }
    set y [macro_row_y $queue_master_db [expr {$region_y0 + $row * ($ram_height + $row_gap)}]]
    set x [expr {[place_queue_unit $direction $class $x $y $channel] + $macro_back_space}]
    incr index
  }
  puts "macros: $region queue channels [format %.3f $channel] um"
}

# Replay buffer
# Four SRAMs standing, in two facing pairs set back to back, flush with the
# notch on the east. The pairs face each other across channels too narrow
# for rows with taps, so those channels get placement blockages below.
set replay_macros [find_macros $replay_master $replay_name_pattern]
if {[llength $replay_macros] != 4} {
  error "[llength $replay_macros] replay SRAMs found, 4 expected"
}
set replay_master_db [[ord::get_db] findMaster $replay_master]
set replay_width [microns [$replay_master_db getWidth]]
lassign [region_box north_arm_east] region_x0 region_y0 region_x1 region_y1
lassign [notch_row_corner] notch_x0 notch_y0

# The channels narrow where the RX bank and the notch leave less than the
# planned group width, as snapping to the site grid can at the reference
# outline. They hold no rows either way.
set bank_east 0.0
foreach inst [find_macros $queue_master {*rx_queue*}] {
  set bank_east [expr {max($bank_east, [lindex [inst_box $inst] 2])}]
}
set room [expr {$notch_x0 - $bank_east - 2 * $site_width}]
set replay_channel [expr {min($replay_group_width, $room) / 2.0 - 2 * $replay_width}]
if {$replay_channel < $replay_least_channel} {
  error "the replay group needs [expr {4 * $replay_width + 2 * $replay_least_channel}] um and has $room um"
}
set replay_y [macro_row_y $replay_master_db $region_y0]
set x_east [snap_down [expr {$notch_x0 - $replay_width}] $site_width $core_margin]
set replay_places {}
foreach {orient next} {R0 channel MY flush R0 channel MY none} {
  lappend replay_places [list $x_east $orient]
  set step [expr {$next eq "channel" ? $replay_width + $replay_channel : $replay_width + $macro_back_space}]
  set x_east [snap_down [expr {$x_east - $step}] $site_width $core_margin]
}
foreach inst $replay_macros place [lreverse $replay_places] {
  lassign $place x orient
  place_macro_at $inst $x $replay_y $orient
}

# Fit
# Every macro lies inside the core and outside the notch, and none overlaps
# another; a miss means the outline is too small for the macro groups.
set all_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macro [$inst getName] was not placed by this script"
    }
  }
}
set notch [notch_box]
foreach inst $all_macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[boxes_overlap [inst_box $inst] $notch]} {
    error "macro [$inst getName] reaches into the notch"
  }
}
for {set i 0} {$i < [llength $all_macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all_macros]} {incr j} {
    set a [lindex $all_macros $i]
    set b [lindex $all_macros $j]
    if {[boxes_overlap [inst_box $a] [inst_box $b]]} {
      error "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Narrow gaps
# Rows between macros standing closer than the least gap would hold no tap,
# so such gaps lose their rows and get a placement blockage.
set narrow_gaps 0
foreach a $all_macros {
  lassign [inst_box $a] ax0 ay0 ax1 ay1
  set nearest {}
  foreach b $all_macros {
    lassign [inst_box $b] bx0 by0 bx1 by1
    if {$bx0 < $ax1 || $by0 >= $ay1 || $ay0 >= $by1} {
      continue
    }
    if {$nearest eq "" || $bx0 < [lindex $nearest 0]} {
      set nearest [list $bx0 [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest bx0 gap_y0 gap_y1
  set gap [expr {$bx0 - $ax1}]
  if {$gap > 0 && $gap < $macro_min_gap} {
    add_placement_blockage [list $ax1 $gap_y0 $bx0 $gap_y1]
    cut_rows_in_box [list $ax1 $gap_y0 $bx0 $gap_y1]
    incr narrow_gaps
  }
}
puts "macros: [llength $all_macros] placed, $narrow_gaps narrow gaps blocked"

# Mouth below the notch
# Every wire between the leg and the west arm that does not go below the
# transmit queue row or over its SRAMs crosses x = notch_x in the strip
# between the row and the notch. Cells placed at that crossing took its
# lower tracks, and global routing asked up to 137% of them near
# (318.1, 106.0) um, where the router stalled at some 1,200 violations. The
# strip is kept free of cells for the mouth's width on both sides of the
# crossing.
set row_top 0.0
foreach inst $all_macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $notch_x && $notch_x < $x1 && $y1 <= $notch_y} {
    set row_top [expr {max($row_top, $y1)}]
  }
}
if {$row_top == 0.0} {
  error "no macro row spans the notch's west edge below it"
}
set mouth [list [expr {$notch_x - $notch_mouth_width}] $row_top [expr {$notch_x + $notch_mouth_width}] $notch_y]
add_placement_blockage $mouth
cut_rows_in_box $mouth
puts "macros: strip below the notch kept free from [format %.2f [expr {$notch_x - $notch_mouth_width}]] to [format %.2f [expr {$notch_x + $notch_mouth_width}]] um, [format %.2f $row_top] to [format %.2f $notch_y] um"
