# Estimated against extracted wires of the nets of some units on a routed layout

set flow_dir [file join [file dirname [info script]] .. flow isl_link]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set database [setting_from_env ISL_CHECK_DB]
set result_dir [setting_from_env ISL_CALIBRATION_DIR]
set unit_patterns [setting_from_env ISL_CALIBRATION_UNITS {u_tx_path.u_tx_crc u_tx_path.u_tx_queue_*}]
set endpoint_count [setting_from_env ISL_CALIBRATION_PATHS 200]
set trial_wire_rc [setting_from_env ISL_TRIAL_WIRE_RC none]
file mkdir $result_dir

read_libraries
read_db $database
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Nets driven from the units
proc in_units {unit} {
  foreach pattern $::unit_patterns {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  return 0
}

label_units
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set unit [unit_of [$iterm getInst]]
      if {[in_units $unit]} {
        lappend nets [list $net $unit]
      }
      break
    }
  }
}
puts "calibration: [llength $nets] nets driven from $unit_patterns"

# Routed length by layer
# A segment's box runs half a width past each end, so its length is the long
# side less the short one.
set routing_layers [split_layer_range M1-M9]
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_layers [$layer getName]
  }
}
set handle [open [file join $result_dir nets.tsv] w]
puts $handle [join [concat net unit kind fanout $routing_layers $cut_layers] \t]
set shape [odb::dbShape]
foreach item $nets {
  lassign $item net unit
  set length [dict create]
  set vias [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr vias [$layer getName]
        }
      }
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $length $layer]} {
      dict set length $layer 0
    }
    dict set length $layer [expr {[dict get $length $layer] + max($dx, $dy) - min($dx, $dy)}]
  }
  set row [list [$net getName] $unit [$net getSigType] [expr {[$net getITermCount] - 1}]]
  foreach layer $routing_layers {
    lappend row [format %.3f [microns [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0}]]]
  }
  foreach layer $cut_layers {
    lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
  }
  puts $handle [join $row \t]
}
close $handle

# Worst endpoints of the units
proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach pin $endpoints {
    lappend slacks [format %.1f [get_property [get_pins $pin] slack_max]]
  }
  return $slacks
}

# Extracted, as the routing stage times them
extract_wires
write_spef -nets [lmap item $nets {[lindex $item 0] getName}] [file join $result_dir extracted.spef]
set unit_cells {}
foreach pattern $unit_patterns {
  lappend unit_cells {*}[get_cells -quiet $pattern.*]
}
set paths [find_timing_paths -path_delay max -corner slow -to $unit_cells -group_path_count $endpoint_count \
             -endpoint_path_count 1 -sort_by_slack]
set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
set extracted [endpoint_slacks $endpoints]
puts "calibration: [llength $endpoints] endpoints, worst [lindex $extracted 0] ps extracted"

# Estimated, as the clock tree stage estimates them
set_wire_rc -clock -layer $clock_wire_layer
set root_net [$block findNet core_clk_root_out]
if {$root_net ne "NULL"} {
  foreach net [clock_upper_nets $root_net] {
    keep_net_layers [$net getName] $clock_layers
  }
}
estimate_parasitics -placement -spef_file [file join $result_dir estimated.spef]
set estimated [endpoint_slacks $endpoints]

# Estimated with each pair of trial signal values
set trials {}
if {$trial_wire_rc ne "none"} {
  foreach {resistance capacitance} $trial_wire_rc {
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
    lappend trials [endpoint_slacks $endpoints]
  }
}

set handle [open [file join $result_dir endpoints.tsv] w]
set header [list endpoint extracted_ps estimated_ps]
foreach {resistance capacitance} [expr {$trial_wire_rc eq "none" ? {} : $trial_wire_rc}] {
  lappend header "trial_${resistance}_${capacitance}_ps"
}
puts $handle [join $header \t]
for {set index 0} {$index < [llength $endpoints]} {incr index} {
  set row [list [lindex $endpoints $index] [lindex $extracted $index] [lindex $estimated $index]]
  foreach trial $trials {
    lappend row [lindex $trial $index]
  }
  puts $handle [join $row \t]
}
close $handle
