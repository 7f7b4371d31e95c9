# Netlist of one stage database, for simulation and equivalence

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_NETLIST_STAGE]
load_stage $stage

# Taps, fill and decaps have no function, so they are left out.
set physical_only {}
foreach pattern [list $tap_master_pattern {*}$fill_cells] {
  foreach inst [insts_of_masters $pattern] {
    lappend physical_only [[$inst getMaster] getName]
  }
}
set physical_only [lsort -unique $physical_only]
puts "netlist: [llength $physical_only] physical-only masters left out"

write_verilog -remove_cells $physical_only [file join $out_dir $stage.v]
