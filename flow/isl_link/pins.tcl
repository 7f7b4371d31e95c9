# Pin placement by edge

set block [ord::get_db_block]
set unplaced_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set unplaced_ports [$bterm getName] 1
}

proc take_ports {pattern} {
  set names [lsort -dictionary [lsearch -all -inline -glob [dict keys $::unplaced_ports] $pattern]]
  foreach name $names {
    dict unset ::unplaced_ports $name
  }
  return $names
}

proc take_port {name} {
  if {![dict exists $::unplaced_ports $name]} {
    error "port $name is missing or placed twice"
  }
  dict unset ::unplaced_ports $name
  return $name
}

# Positions on the routing tracks of a layer, across the edge
proc track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer $layer_name has no tracks"
  }
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# Places pins evenly from one point of an edge to another, each on a track.
proc spread_pins {names edge from to} {
  if {[llength $names] == 0} {
    error "no pins to place on the $edge edge"
  }
  if {$edge in {south north}} {
    set layer $::pin_layer_vertical
    lassign [track_grid $layer x] origin step
  } else {
    set layer $::pin_layer_horizontal
    lassign [track_grid $layer y] origin step
  }
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  if {$pitch < 2 * $step} {
    error "$count pins do not fit between $from and $to on the $edge edge"
  }
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $step) * $step}]
    switch $edge {
      south {set location [list $track 0]}
      north {set location [list $track $::die_height]}
      west  {set location [list 0 $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# South edge
# Each lane slice holds its lane's pins with rx_clk in the middle, and the
# tx_clk pair stands on the line between lanes 7 and 8.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names [take_port "rx_data\[[expr {32 * $lane + $bit}]\]"]
  }
  lappend names [take_port "rx_valid\[$lane\]"] [take_port "rx_rst_n\[$lane\]"] [take_port "rx_clk\[$lane\]"]
  lappend names [take_port "tx_active\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names [take_port "tx_data\[[expr {32 * $lane + $bit}]\]"]
  }
  lassign [lane_slice $lane] slice_x0 slice_x1
  set from [expr {$slice_x0 + $pin_edge_margin}]
  set to [expr {$slice_x1 - $pin_edge_margin}]
  spread_pins $names south $from $to
}
set middle [expr {$die_width / 2.0}]
spread_pins [list [take_port tx_rst_n] [take_port tx_clk]] south \
  [expr {$middle - $pin_edge_margin}] [expr {$middle + $pin_edge_margin}]

# West edge
# core_rst_n at H/2, fabric TX above and fabric RX below.
set half [expr {$die_height / 2.0}]
spread_pins [list [take_port core_rst_n]] west \
  [expr {$half - $pin_edge_margin}] [expr {$half + $pin_edge_margin}]
spread_pins [take_ports fab_tx_*] west [expr {$half + 2 * $pin_edge_margin}] \
  [expr {$die_height - $core_margin}]
spread_pins [take_ports fab_rx_*] west $core_margin [expr {$half - 2 * $pin_edge_margin}]

# North edge of the west arm
# Register port first, then the scan ports with each chain's in and out
# side by side.
set north_names [take_ports reg_*]
lappend north_names [take_port scan_en]
set scan_inputs [take_ports scan_in*]
set scan_outputs [take_ports scan_out*]
if {[llength $scan_inputs] != [llength $scan_outputs]} {
  error "[llength $scan_inputs] scan inputs against [llength $scan_outputs] scan outputs"
}
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {$name ni $scan_inputs && $name ni $scan_outputs} {
      error "scan port $name is missing"
    }
    lappend north_names $name
  }
}

# core_clk enters at x = W/2, right above the root of its tree at the centre
# of the bounding box, and the north pins are shared out on both sides of it.
set clock_x [expr {$die_width / 2.0}]
set north_end [expr {$notch_x - 2 * $pin_edge_margin}]
set west_share [expr {($clock_x - $pin_edge_margin - $core_margin) / ($north_end - $core_margin - 2 * $pin_edge_margin)}]
set west_count [expr {int(round([llength $north_names] * $west_share))}]
spread_pins [lrange $north_names 0 [expr {$west_count - 1}]] north $core_margin [expr {$clock_x - $pin_edge_margin}]
spread_pins [list [take_port core_clk]] north [expr {$clock_x - $pin_edge_margin}] [expr {$clock_x + $pin_edge_margin}]
spread_pins [lrange $north_names $west_count end] north [expr {$clock_x + $pin_edge_margin}] $north_end

if {[dict size $unplaced_ports] > 0} {
  error "ports without a place: [lrange [dict keys $unplaced_ports] 0 9]"
}
