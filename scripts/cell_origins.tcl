# Purpose of every cell of a stage database, and the timing of its scan links

set flow_dir [file join [file dirname [info script]] .. flow isl_link]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set database [setting_from_env ISL_CHECK_DB]
set origins_file [setting_from_env ISL_ORIGINS]
set links_file [setting_from_env ISL_SCAN_LINKS none]
read_libraries
read_db $database
read_constraints
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Cells reached from a net through buffers, inverters and clock gates
proc network_below {nets} {
  set found [dict create]
  set frontier $nets
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $found $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
        } elseif {![is_buffer $inst]} {
          continue
        }
        dict set found $inst 1
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc port_nets {names} {
  set nets {}
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

# Clock trees, from every clock's source port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_cells [network_below [port_nets $clock_ports]]

# Scan enable tree and scan output buffers
set scan_cells [network_below [port_nets {scan_en}]]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict set scan_cells [$driver getInst] 1
    }
  }
}

# Hold buffer links
proc link_start {inst} {
  set seen 0
  while {[is_buffer $inst] && $seen < 64} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    incr seen
  }
  return $driver
}

proc link_ends {inst} {
  set ends {}
  set chain [list $inst]
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach buffer $frontier {
      set net [output_net $buffer]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load] && [string match hold* [$load getName]]} {
          lappend next $load
          lappend chain $load
        } else {
          lappend ends $iterm
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend ends port
      }
    }
    set frontier $next
  }
  return [list $ends $chain]
}

proc is_scan_link {ends} {
  if {[llength $ends] == 0} {
    return 0
  }
  foreach iterm $ends {
    if {$iterm eq "port" || [[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Purposes
# The name tells which step made a cell, and connectivity what it serves.
set out [open $origins_file w]
set scan_links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  set launch -
  set capture -
  if {[$master isBlock]} {
    set purpose macro
  } elseif {[string match TAPCELL* $master_name]} {
    set purpose tap
  } elseif {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    set purpose fill
  } elseif {[string match TIE* $master_name]} {
    set purpose tie
  } elseif {[dict exists $clock_cells $inst]} {
    set purpose [expr {[string match ICG* $master_name] ? "clock_gate" : "clock_buffer"}]
  } elseif {[dict exists $scan_cells $inst] || [regexp {^scan_(en|out)_buffer} $name]} {
    set purpose scan_port
  } elseif {[string match hold* $name] && [is_buffer $inst]} {
    lassign [link_ends $inst] ends chain
    if {[is_scan_link $ends]} {
      set purpose hold_scan
      set start [link_start $inst]
      if {$start ne "NULL"} {
        set launch "[plain_name [$start getInst]]/[[$start getMTerm] getName]"
      }
      set capture [join [lmap iterm $ends {plain_name [$iterm getInst]}] ,]
      set driver [net_driver [input_net $inst]]
      set head [expr {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]}]
      if {$head && [llength $ends] == 1 && $start ne "NULL"} {
        dict set scan_links [lindex $ends 0] [list $start $chain]
      }
    } else {
      set purpose hold_functional
    }
  } elseif {[string match port_buffer* $name] || ([is_buffer $inst] && [is_port_buffer $inst]
                                                 && ![regexp {^(rebuffer|load_slew|wire|hold|remap)} $name])} {
    set purpose port_buffer
  } elseif {[regexp {^(rebuffer|load_slew|wire|split)[0-9]} $name]} {
    set purpose repair_buffer
  } elseif {[regexp {^remap[0-9]} $name]} {
    set purpose repair_logic
  } elseif {[string match ICG* $master_name]} {
    set purpose clock_gate
  } else {
    set purpose logic
  }
  puts $out "$name\t$master_name\t$purpose\t$launch\t$capture"
}
close $out
puts "origins: [llength [$block getInsts]] cells written to $origins_file"

if {$links_file eq "none"} {
  exit 0
}

# Scan links at FF, on the clock tree stage's estimates
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set root_net [$block findNet core_clk_root_out]
if {$root_net ne "NULL"} {
  foreach net [clock_upper_nets $root_net] {
    keep_net_layers [$net getName] $clock_layers
  }
}
estimate_parasitics -placement

set handle [open $links_file w]
puts $handle "launch\tcapture\tbuffers\tlaunch_clock_ps\tcapture_clock_ps\tchain_ps\thold_slack_ps"
dict for {capture_iterm link} $scan_links {
  lassign $link launch_iterm chain
  if {[[$launch_iterm getInst] findITerm CLK] eq "NULL"} {
    continue
  }
  set launch_clock [get_property [get_pins [[$launch_iterm getInst] getName]/CLK] arrival_min_rise]
  set capture_clock [get_property [get_pins [[$capture_iterm getInst] getName]/CLK] arrival_min_rise]
  set si [iterm_pin $capture_iterm]
  set chain_delay [expr {[get_property $si arrival_min_rise] - [get_property [iterm_pin $launch_iterm] arrival_min_rise]}]
  puts $handle [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [plain_name [$launch_iterm getInst]] \
                  [plain_name [$capture_iterm getInst]] [llength $chain] $launch_clock $capture_clock \
                  $chain_delay [get_property $si slack_min]]
}
close $handle
puts "origins: [dict size $scan_links] scan links with hold buffers written to $links_file"
