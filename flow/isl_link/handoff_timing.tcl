# Liberty timing model, extracted wires and clock insertion of the block at
# one corner

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_HANDOFF_STAGE]
set corner [setting_from_env ISL_HANDOFF_CORNER]
set handoff_dir [setting_from_env ISL_HANDOFF_DIR]
set header [setting_from_env ISL_HANDOFF_HEADER]

# One corner a session
# With both corners loaded the fast model took the slow corner's
# clock-to-output, which hides hold misses at the chip.
switch $corner {
  slow {set libraries [setting_from_env ISL_LIBS_SLOW]}
  fast {set libraries [setting_from_env ISL_LIBS_FAST]}
  default {error "unknown corner $corner"}
}
define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db [file join $out_dir $stage.odb]

# Constraints as committed, without the flow's own bounds on the Gray pointer
# buses. ISL_SDC has no driving cell on any port: the model writer would add
# that cell's delay to every arc of a clock port.
set ::flow_bounds 0
read_constraints_behind_tree
extract_wires
write_spef [file join $handoff_dir isl_link_$corner.spef]

# Clock insertion
# The mean arrival at each clock's registers, from its pin, which the port
# budgets count from
set handle [open [file join $handoff_dir insertion_$corner.txt] w]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  puts $handle [format "%s %.1f" $clock $mean]
  puts "insertion: $corner $clock [format %.1f $mean] ps"
}
close $handle

# Model
set written [file join $handoff_dir isl_link_$corner.lib.written]
write_timing_model -corner $corner -library_name isl_link_$corner $written

# The project's header stands in place of the writer's banner.
set out [open [file join $handoff_dir isl_link_$corner.lib] w]
puts $out "/* $header */"
puts $out "/* Figures that rest on the SRAM views are estimates, since the kit's SRAM models are abstract. */"
puts -nonewline $out [join [lines_without_banner $written] \n]
close $out
file delete $written
