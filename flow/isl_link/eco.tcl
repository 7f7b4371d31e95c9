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
set eco_rounds 4

# The router's calls in the repair rounds share this many seconds, and the
# last call has a limit of its own. Without one, the first call on the
# layout of bc6b058 had not ended after 20 minutes at the notch corner.
set eco_route_seconds 1800
set last_route_seconds 600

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

# Port buffers and the scan enable tree
# The routing stage adds both ahead of detailed routing. Layouts routed
# before that get them here, with a round of routing of their own.
global_route -start_incremental
set buffered_ports [buffer_ports $port_buffer_cell]
if {[llength $buffered_ports] > 0} {
  repair_scan_enable_slew $scan_enable_slew_margin
  detailed_placement
}
global_route -end_incremental
if {[llength $buffered_ports] > 0} {
  route_in_detail $eco_route_seconds -output_drc [file join $dir drc_ports.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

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
# for slew and load too.
# Every round that gains is routed. Where each had to close timing or gain
# 0.2% of period and area, rounds 2 and 3 were taken back on the layout of
# 5ab045d and setup stayed at -69.0 ps.
repair_on_extracted_wires \
  -rounds $eco_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -design_args {-case_ports} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -route_seconds $eco_route_seconds
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_input_delay {*}$core_outside -max $fabric_input_budget $fabric_inputs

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
  drc_count $drc_count \
  extracted $extracted \
  unrouted_nets [llength $unrouted] \
  wiring_faults $wiring_faults]
write_stage 6_eco
