# Floorplan and scan check of a placed or routed isl_link layout against the
# flow's settings. Every miss is printed, and any miss or anything that cannot
# be read fails the check.

set failures 0
set checked 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# A miss whose key is a row of the pending list is printed and counted apart.
proc fail_or_listed {key message} {
  if {[dict exists $::pending_keys $key]} {
    incr ::listed
    puts "MISS: $message ($key, listed in $::pending_path)"
  } else {
    fail $message
  }
}

proc pass {message} {
  incr ::checked
  puts "ok:   $message"
}

proc figure {name value} {
  puts "figure $name $value"
}

foreach name {ISL_FLOW_DIR ISL_TECH_LEF ISL_LEFS ISL_CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
source [file join $::env(ISL_FLOW_DIR) setup.tcl]
source [file join $::env(ISL_FLOW_DIR) lib.tcl]
source [file join [file dirname [info script]] check_lib.tcl]

# Pending list
# With none named, as in the bad cases, every outline miss fails.
set listed 0
set pending_keys [dict create]
set pending_path [optional_env ISL_PENDING ""]
if {$pending_path ne ""} {
  read_pending $pending_path
}

read_lef $::env(ISL_TECH_LEF)
foreach lef $::env(ISL_LEFS) {
  read_lef $lef
}
if {![file readable $::env(ISL_CHECK_DEF)]} {
  error "cannot read $::env(ISL_CHECK_DEF)"
}
read_def $::env(ISL_CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set per_micron [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::per_micron}]
}

proc name_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 - 1e-6 && $y0 >= $oy0 - 1e-6 && $x1 <= $ox1 + 1e-6 && $y1 <= $oy1 + 1e-6}]
}

# Outline
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
figure die_width_um $width
figure die_height_um $height
if {abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
  fail "die is $width x $height um, the settings give $die_width x $die_height"
} elseif {abs($width - 2.0 * $height) > 0.01} {
  fail "die is $width x $height um, not 2:1"
} else {
  pass "die $width x $height um, 2:1"
}
set notch [list [expr {2.0 * $width / 3.0}] [expr {$height / 2.0}] $width $height]

# Outline rule
# Repair adds cells after the floorplan, so the area that sets the outline
# comes from the floorplan stage's figures. The die must be the rule's width
# for that area.
set goal [die_area_goal]
set die_area [expr {$width * $height}]
figure die_area_um2 [format %.1f $die_area]
if {$die_area > $goal + 1e-6} {
  fail_or_listed floorplan_die_area "die area [format %.1f $die_area] um^2 is over the goal of [format %.0f $goal] um^2"
} else {
  pass "die area [format %.1f $die_area] um^2 within the goal of [format %.0f $goal] um^2"
}

set start_area ""
set figures_path [optional_env ISL_START_FIGURES ""]
if {$figures_path eq "" || ![file readable $figures_path]} {
  fail "cannot read the floorplan figures '$figures_path'"
} else {
  set start_figures [dict create]
  set handle [open $figures_path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name value]} {
      dict set start_figures $name $value
    }
  }
  close $handle
  if {![dict exists $start_figures die_width_um] || ![dict exists $start_figures cell_area_um2]} {
    fail "the floorplan figures in $figures_path give no die_width_um or cell_area_um2"
  } elseif {abs([dict get $start_figures die_width_um] - $width) > 0.01} {
    fail "the floorplan figures are of a die [dict get $start_figures die_width_um] um wide, not $width um"
  } else {
    set start_area [dict get $start_figures cell_area_um2]
  }
}
if {$start_area ne ""} {
  set target_pct [format %g [expr {100.0 * $target_utilization}]]
  set start_utilization [expr {100.0 * $start_area / ($width * $height - ($width / 3.0) * ($height / 2.0))}]
  set rule_width [outline_width $start_area $goal]
  figure start_utilization_pct [format %.2f $start_utilization]
  figure rule_width_um [format %.2f $rule_width]
  set rule_misses 0
  if {$start_utilization < $target_pct - 1e-9} {
    fail_or_listed floorplan_outline_rule "utilization at the floorplan [format %.2f $start_utilization]% is under $target_pct%"
    incr rule_misses
  }
  if {abs($width - $rule_width) > 0.001} {
    fail_or_listed floorplan_outline_rule "die width $width um is not the rule's [format %.2f $rule_width] um for $start_area um^2 at the floorplan"
    incr rule_misses
  }
  if {$rule_misses == 0} {
    pass "utilization at the floorplan [format %.2f $start_utilization]%, die width $width um as the rule gives"
  }
}

# Utilization over the L
set insts [$block getInsts]
lassign [utilization_over_l $block] area l_area utilization
figure cell_area_um2 [format %.1f $area]
figure l_area_um2 [format %.1f $l_area]
figure utilization_pct [format %.2f $utilization]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.2f $utilization]% over the L lies outside $low to $high%"
} else {
  pass "utilization [format %.2f $utilization]% over the L"
}

# Notch
set notch_misses 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} {
    fail "row [$row getName] reaches into the notch"
    incr notch_misses
  }
}
foreach inst $insts {
  if {[overlaps [box_um [$inst getBBox]] $notch]} {
    fail "instance [$inst getName] lies in the notch"
    incr notch_misses
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_um $box] $notch]} {
        fail "pin [$bterm getName] lies in the notch"
        incr notch_misses
      }
    }
  }
}
set signal_wires 0
set shape [odb::dbShape]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_um $sbox] $notch]} {
        fail "supply wire of [$net getName] lies in the notch"
        incr notch_misses
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_wires
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set wire_shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [$wire_shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set wire_box [list [um [$wire_shape xMin]] [um [$wire_shape yMin]] [um [$wire_shape xMax]] [um [$wire_shape yMax]]]
      if {[overlaps $wire_box $notch]} {
        fail "wire of [$net getName] on [$layer getName] lies in the notch"
        incr notch_misses
      }
      if {[$layer getName] in $power_only_layers} {
        fail "signal net [$net getName] has wire on [$layer getName]"
      }
    }
  }
}
figure nets_with_wires $signal_wires
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[inside $notch [box_um $box]]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer $routing_layers_all {
  if {$layer ni $blocked_layers} {
    fail "the notch is not blocked for routing on $layer"
    incr notch_misses
  }
}
if {$notch_misses == 0} {
  pass "notch holds no rows, cells, pins, wires or straps, and is blocked on $routing_layers_all"
}

# Pin sides
set lane_width [expr {$width / $lane_count}]
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    incr pin_misses
    continue
  }
  set box [lindex $boxes 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set layer [[$box getTechLayer] getName]
  if {$layer in $power_only_layers} {
    fail "pin $name is on $layer"
    incr pin_misses
  }
  if {$y0 <= $die_y0 + 1e-6} {
    set edge south
  } elseif {$y1 >= $die_y1 - 1e-6} {
    set edge north
  } elseif {$x0 <= $die_x0 + 1e-6} {
    set edge west
  } elseif {$x1 >= $die_x1 - 1e-6} {
    set edge east
  } else {
    fail "pin $name at ($x, $y) is on no edge"
    incr pin_misses
    continue
  }
  set want ""
  set lane ""
  if {[regexp {^(rx_clk|rx_rst_n|rx_valid|tx_active)\[([0-9]+)\]$} $name -> base index]} {
    set want south
    set lane $index
  } elseif {[regexp {^(rx_data|tx_data)\[([0-9]+)\]$} $name -> base index]} {
    set want south
    set lane [expr {$index / 32}]
  } elseif {$name in {tx_clk tx_rst_n}} {
    set want south
  } elseif {[string match fab_tx_* $name] || [string match fab_rx_* $name] || $name eq "core_rst_n"} {
    set want west
  } elseif {[string match reg_* $name] || [string match scan_* $name] || $name eq "core_clk"} {
    set want north
  } else {
    fail "pin $name has no place in the edge table"
    incr pin_misses
    continue
  }
  if {$edge ne $want} {
    fail "pin $name is on the $edge edge, not the $want edge"
    incr pin_misses
    continue
  }
  if {$lane ne ""} {
    set slice_x0 [expr {$lane * $lane_width}]
    set slice_x1 [expr {($lane + 1) * $lane_width}]
    if {$x < $slice_x0 || $x > $slice_x1} {
      fail "pin $name at x = $x lies outside lane $lane ($slice_x0 to $slice_x1)"
      incr pin_misses
    }
  } elseif {$name in {tx_clk tx_rst_n}} {
    if {abs($x - $width / 2.0) > $lane_width / 2.0} {
      fail "pin $name at x = $x is not between lanes 7 and 8"
      incr pin_misses
    }
  } elseif {$name eq "core_clk"} {
    if {abs($x - $width / 2.0) > $width / 80.0} {
      fail "pin $name at x = $x is not at W/2"
      incr pin_misses
    }
  } elseif {$name eq "core_rst_n"} {
    if {abs($y - $height / 2.0) > $height / 40.0} {
      fail "pin $name at y = $y is not at H/2"
      incr pin_misses
    }
  } elseif {[string match fab_tx_* $name]} {
    if {$y < $height / 2.0} {
      fail "pin $name at y = $y is not in the north half"
      incr pin_misses
    }
  } elseif {[string match fab_rx_* $name]} {
    if {$y > $height / 2.0} {
      fail "pin $name at y = $y is not in the south half"
      incr pin_misses
    }
  } elseif {$want eq "north"} {
    if {$x > 2.0 * $width / 3.0} {
      fail "pin $name at x = $x is not on the west arm"
      incr pin_misses
    }
  }
}
figure pins $pin_count
if {$pin_count == 0} {
  fail "the layout has no pins"
} elseif {$pin_misses == 0} {
  pass "$pin_count pins on their edges and in their lane slices"
}

# Macros
proc region_um {name} {
  set scale_x [expr {$::width / $::reference_width}]
  set scale_y [expr {$::height / $::reference_height}]
  lassign [dict get $::regions $name] x0 y0 x1 y1
  return [list [expr {$x0 * $scale_x}] [expr {$y0 * $scale_y}] [expr {$x1 * $scale_x}] [expr {$y1 * $scale_y}]]
}

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0
set macros {}
foreach inst $insts {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
figure macros [llength $macros]
set macro_misses 0
set expected {}
foreach {region units} $queue_units {
  foreach {direction class} $units {
    foreach half $queue_halves {
      lappend expected [list $queue_master [format $queue_name_pattern $direction $class $half] $region \
                          [expr {$half eq "low" ? "MY" : "R0"}] "$direction $class $half"]
    }
  }
}
set matched {}
foreach item $expected {
  lassign $item master pattern region orient label
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros for the $label queue half, 1 expected"
    incr macro_misses
    continue
  }
  set inst [lindex $found 0]
  lappend matched $inst
  dict set macro_region $inst $region
  dict set macro_orient $inst $orient
}
set replay {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $replay_master && [string match $replay_name_pattern [$inst getName]]} {
    lappend replay [list [um [[$inst getBBox] xMin]] $inst]
  }
}
if {[llength $replay] != 4} {
  fail "[llength $replay] replay SRAMs, 4 expected"
  incr macro_misses
}
foreach item [lsort -real -index 0 $replay] orient {MY R0 MY R0} {
  if {$item eq ""} {
    continue
  }
  set inst [lindex $item 1]
  lappend matched $inst
  dict set macro_region $inst north_arm_east
  dict set macro_orient $inst $orient
}
foreach inst $macros {
  if {$inst ni $matched} {
    fail "macro [$inst getName] of [[$inst getMaster] getName] belongs to no group"
    incr macro_misses
  }
}
foreach inst $matched {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  lassign [region_um [dict get $macro_region $inst]] rx0 ry0 rx1 ry1
  if {$centre_x < $rx0 || $centre_x > $rx1 || $centre_y < $ry0 || $centre_y > $ry1} {
    fail "macro $name at ($centre_x, $centre_y) is outside [dict get $macro_region $inst]"
    incr macro_misses
  }
  if {[$inst getOrient] ne [dict get $macro_orient $inst]} {
    fail "macro $name is [$inst getOrient], not [dict get $macro_orient $inst]"
    incr macro_misses
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
    incr macro_misses
  }
  set steps_x [expr {($x0 - $core_x0) / $site_width}]
  set steps_y [expr {($y0 - $core_y0) / $row_height}]
  if {abs($steps_x - round($steps_x)) > 1e-3 || abs($steps_y - round($steps_y)) > 1e-3} {
    fail "macro $name at ($x0, $y0) is off the placement grid"
    incr macro_misses
  }
  if {[overlaps $box $notch] || ![inside $box $core]} {
    fail "macro $name is outside the L's core"
    incr macro_misses
  }
}

# Macro gaps: flush, at least the least gap apart, or covered by a placement
# blockage.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_um [$blockage getBBox]]
}
foreach a $macros {
  lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
  foreach b $macros {
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    if {$a eq $b || $bx0 < $ax1 || $by0 >= $ay1 || $ay0 >= $by1} {
      continue
    }
    set gap [expr {$bx0 - $ax1}]
    if {$gap <= $site_width + 1e-6 || $gap >= $macro_min_gap - 1e-6} {
      continue
    }
    set between 0
    foreach c $macros {
      lassign [box_um [$c getBBox]] cx0 cy0 cx1 cy1
      if {$cx0 >= $ax1 && $cx1 <= $bx0 && $cy0 < $ay1 && $ay0 < $cy1} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set gap_box [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    set covered 0
    foreach blockage $blockages {
      if {[inside $gap_box $blockage]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "gap of [format %.3f $gap] um between [$a getName] and [$b getName] is neither flush, wide nor blocked"
      incr macro_misses
    }
  }
}
if {[llength $macros] == 0} {
  fail "the layout has no macros"
} elseif {$macro_misses == 0} {
  pass "[llength $macros] macros in their regions, orientations and on the grid, gaps flush, wide or blocked"
}

# Scan chains
# Traced from each scan_in through the SI pins to scan_out, through any
# buffers and inverters on the way. Each flop's clock is traced back to its
# port through buffers, inverters and clock gates.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc clock_port {iterm} {
  set seen 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set iterm $clock_input
    } else {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
    if {[incr seen] > 64} {
      return ""
    }
  }
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Follows a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches.
proc chain_successors {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
          continue
        }
        if {[llength [single_input $inst]] == 1 && [llength [single_output $inst]] == 1} {
          set output_net [[lindex [single_output $inst] 0] getNet]
          if {$output_net ne "NULL"} {
            lappend next $output_net
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc domain_of {port} {
  if {[regexp {^rx_clk\[([0-9]+)\]$} $port -> lane]} {
    return "rx $lane"
  }
  switch $port {
    core_clk {return core}
    tx_clk {return tx}
    reg_clk {return reg}
  }
  return ""
}

set scan_flops [dict create]
foreach inst $insts {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
figure scan_chains $chain_count
figure scan_flops [dict size $scan_flops]
set chain_misses 0
set stitched [dict create]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    incr chain_misses
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
      incr chain_misses
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $stitched [$object getName]]} {
      fail "flop [$object getName] is in chains [dict get $stitched [$object getName]] and $chain"
      incr chain_misses
      break
    }
    dict set stitched [$object getName] $chain
    incr length
    set port [clock_port [$object findITerm CLK]]
    set domain [domain_of $port]
    if {$domain eq ""} {
      fail "clock of flop [$object getName] cannot be traced to a clock port"
      incr chain_misses
    } elseif {$domain ni $domains} {
      lappend domains $domain
    }
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "flop [$object getName] has no output net"
      incr chain_misses
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain from scan_in\[$chain\] ends at $end"
    incr chain_misses
  }
  if {$chain >= $scan_core_first_chain && $length > $scan_max_chain_length} {
    fail "core_clk chain $chain has $length flops, over $scan_max_chain_length"
    incr chain_misses
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
    incr chain_misses
  }
  if {[llength $domains] > 1} {
    fail "chain $chain crosses clocks: $domains"
    incr chain_misses
  } elseif {[llength $domains] == 1} {
    set domain [lindex $domains 0]
    if {[lindex $domain 0] eq "rx"} {
      set want [lindex $domain 1]
      set ok [expr {$chain == $want}]
    } elseif {$domain eq "tx"} {
      set ok [expr {$chain in $scan_tx_chains}]
    } elseif {$domain eq "reg"} {
      set ok [expr {$chain == $scan_reg_chain}]
    } else {
      set ok [expr {$chain >= $scan_core_first_chain}]
    }
    if {!$ok} {
      fail "chain $chain holds flops of the $domain domain"
      incr chain_misses
    }
  }
  foreach pattern $scan_first_stage_pattern {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      fail "chain $chain ends on the synchronizer first stage [$last getName]"
      incr chain_misses
    }
  }
}
figure scan_longest_chain $longest
foreach name [dict keys $scan_flops] {
  if {![dict exists $stitched $name]} {
    fail "scan flop $name is in no chain"
    incr chain_misses
    break
  }
}
foreach inst $insts {
  if {[dict exists $stitched [$inst getName]] && [name_matches_any [$inst getName] $scan_reset_sync_pattern]} {
    fail "reset synchronizer flop [$inst getName] is in a chain"
    incr chain_misses
  }
}
if {$chain_count == 0} {
  fail "the layout has no scan chains"
} elseif {$chain_misses == 0} {
  pass "$chain_count chains, each in one clock, longest $longest flops, every scan flop stitched"
}

# Routing layers
set layer_misses 0
if {![regexp {^(M[0-9])-(M[0-9])$} $signal_layers -> signal_low signal_high]} {
  fail "signal layers $signal_layers cannot be read"
  incr layer_misses
} elseif {$signal_high ne "M7" || $signal_low ni {M1 M2}} {
  fail "signal layers are $signal_layers, not within M1 to M7 up to M7"
  incr layer_misses
}
if {![regexp {^(M[0-9])-(M[0-9])$} $clock_layers -> clock_low clock_high]} {
  fail "clock layers $clock_layers cannot be read"
  incr layer_misses
} elseif {[string range $clock_high 1 end] > 7} {
  fail "clock layers $clock_layers reach above M7"
  incr layer_misses
}
if {$power_only_layers ne {M8 M9}} {
  fail "power-only layers are $power_only_layers, not M8 M9"
  incr layer_misses
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] in $power_only_layers} {
        fail "signal net [$net getName] has a special wire on [[$sbox getTechLayer] getName]"
        incr layer_misses
      }
    }
  }
}
if {$layer_misses == 0} {
  pass "signals on $signal_layers, clocks on $clock_layers, $power_only_layers for power only"
}

puts "$checked passed, $failures failed, $listed listed"
if {$failures > 0} {
  exit 1
}
