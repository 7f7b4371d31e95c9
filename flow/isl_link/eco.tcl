# Stage 6: ECO on the final layout
#
# The routed and filled layout of stage 5 is mended where sign-off timing and
# electrical checks read misses that the stages before it do not see:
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
set port_buffer_cell BUFx4f_ASAP7_75t_L
set eco_rounds 4
set scan_enable_slew_margin 10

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

# Port buffers
# A port's own buffer stands between it and the logic: an input port's net
# must reach buffers or inverters only, and an output port's net must be
# driven by one.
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

set port_buffer_master [lib_cell_name $port_buffer_cell]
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
puts "eco: [llength $buffered_ports] ports buffered"
foreach port [lrange $buffered_ports 0 19] {
  puts "eco: port buffer on $port"
}

# The scan enable tree
# The functional constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repair saw no violation there, where sign-off read up to 0.337
# ns against 0.32 ns at 21 pins of the tree. With the case analysis lifted, the
# tree is repaired for slew like any other net, and the constant is set again.
# Lifted, the flow read only 7 pins over the limit, so the repair keeps a
# margin of a tenth of the limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc [file join $dir drc_ports.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Fabric input hold
# With both corners in one session, the fabric input budgets follow the slow
# corner's clock latency, and the fabric inputs read some 14 ps more hold slack
# at FF than sign-off reads with the fast corner alone (-5.1 ps at 16 inputs of
# a layout that this stage read at +9.0 ps). Their minimum input delay is
# lowered by this margin for the repair and set back after it.
set fabric_input_hold_margin 20
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min [expr {-$fabric_input_hold_margin}] $fabric_inputs

# Repair on extracted wires
# Nets of ports under case analysis, the scan enable among them, are buffered
# for slew and load too.
repair_on_extracted_wires \
  -rounds $eco_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -design_args {-case_ports} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_input_delay {*}$core_outside -min 0 $fabric_inputs

# The router's last word on the ECO
set drc_report [file join $dir drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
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
  drc_count $drc_count \
  extracted $extracted \
  unrouted_nets [llength $unrouted] \
  wiring_faults $wiring_faults]
write_stage 6_eco
