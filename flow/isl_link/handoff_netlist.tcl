# Gate-level netlists of the block for the chip, with and without supply pins

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_HANDOFF_STAGE]
set handoff_dir [setting_from_env ISL_HANDOFF_DIR]
read_db [file join $out_dir $stage.odb]

# Taps, fill and decaps have no function, so the netlist for timing and
# simulation leaves them out. The one with supply pins keeps every cell, as
# LVS of the chip needs them.
set physical_only {}
foreach pattern [list $tap_master_pattern {*}$fill_cells] {
  foreach inst [insts_of_masters $pattern] {
    lappend physical_only [[$inst getMaster] getName]
  }
}
set physical_only [lsort -unique $physical_only]
puts "netlist: [llength $physical_only] physical-only masters left out of isl_link.v"

write_verilog -remove_cells $physical_only [file join $handoff_dir isl_link.v]
write_verilog -include_pwr_gnd [file join $handoff_dir isl_link.power.v]
