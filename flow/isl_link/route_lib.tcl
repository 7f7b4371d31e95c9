# Procedures of the routing and ECO stages

# Global routing stops with an error where it ends with overflow. The count of
# overflowing gcells is taken from its congestion report before the error is
# passed on, so that the stage's summary still shows it.
proc global_route_or_stop {stage report_file args} {
  file delete $report_file
  if {[catch {global_route -congestion_report_file $report_file {*}$args} message]} {
    set overflow [drc_report_count $report_file]
    add_to_summary $stage [dict create global_route_overflow $overflow]
    error "global routing overflows at $overflow places: $message"
  }
  return 0
}

# Violations in a report of the router's, one "violation type:" line each. A
# missing report counts as a failure, not as a clean route.
proc drc_report_count {report_file} {
  if {![file exists $report_file]} {
    error "no report at $report_file"
  }
  set count 0
  set handle [open $report_file r]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Signal and clock nets with two or more pins and no wire at all
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Appends NAME VALUE lines to a stage's summary.txt and to the log.
proc add_to_summary {stage figures} {
  set handle [open [file join [stage_report_dir $stage] summary.txt] a]
  dict for {name value} $figures {
    puts $handle "$name $value"
    puts "figure $stage $name $value"
  }
  close $handle
}

# Port buffers
# A port's own buffer stands between it and the logic: an input port's net
# must reach buffers or inverters only, and an output port's net must be
# driven by one. Ports that have one keep it.
proc is_buffer_master {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

proc port_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_ports {cell} {
  set port_buffer_master [lib_cell_name $cell]
  set block [ord::get_db_block]
  set buffered_ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set port [$bterm getName]
    if {[llength [get_clocks -quiet $port]] > 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set logic {}
      foreach iterm [port_net_loads $net] {
        if {![is_buffer_master [[$iterm getInst] getMaster]]} {
          lappend logic [iterm_pin $iterm]
        }
      }
      if {[llength $logic] == 0} {
        continue
      }
      set pins [get_pins $logic]
    } else {
      set driver [port_net_driver $net]
      if {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
        continue
      }
      set pins {}
    }
    set name [string map {[ _ ] _} $port]
    set location [list [microns [lindex [$bterm getFirstPinLocation] 1]] \
                    [microns [lindex [$bterm getFirstPinLocation] 2]]]
    if {[llength $pins] > 0} {
      set buffer [insert_buffer -buffer_cell $port_buffer_master -load_pins $pins -load_pins_on_diff_nets \
        -location $location -buffer_name port_buffer_$name -net_name port_net_$name]
    } else {
      # The new buffer takes every load of the driver's net; the cells among
      # them go back to the driver, so that only the port is behind it.
      set buffer [insert_buffer -buffer_cell $port_buffer_master -net [get_nets [$net getName]] \
        -location $location -buffer_name port_buffer_$name -net_name port_net_$name]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      set driver_net [[buffer_iterm $buffer_inst INPUT] getNet]
      set port_net [[buffer_iterm $buffer_inst OUTPUT] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $buffer_inst} {
          $iterm disconnect
          $iterm connect $driver_net
        }
      }
    }
    set_dont_touch $buffer
    lappend buffered_ports $port
  }
  foreach port [lrange $buffered_ports 0 19] {
    puts "ports: buffer on $port"
  }
  return $buffered_ports
}

# Scan enable tree
# The functional constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repair saw no violation there, where sign-off read up to 0.337
# ns against 0.32 ns at 21 pins of the tree. With the case analysis lifted, the
# tree is repaired for slew like any other net, and the constant is set again.
# Lifted, the flow read only 7 pins over the limit, so the repair keeps a
# margin of a tenth of the limit.
proc repair_scan_enable_slew {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
