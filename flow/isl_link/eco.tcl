# ECO on the final layout: the edits in the script named by ISL_ECO_EDITS
# are made, then placement, routing and fill are mended around them

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set edits [setting_from_env ISL_ECO_EDITS]
load_stage 5_final
read_constraints_behind_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set dir [stage_report_dir 6_eco]

# Unchanged cells are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers

global_route -start_incremental
source $edits
detailed_placement
global_route -end_incremental
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

detailed_route -output_drc [file join $dir drc.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage 6_eco
write_stage 6_eco
