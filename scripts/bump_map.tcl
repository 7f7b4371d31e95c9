# Writes the bump map of isl_link as sign-off power sources: for each rail,
# the feed points on the M9 straps under each of its bumps.

foreach name {ISL_FLOW_DIR ISL_TECH_LEF ISL_LEFS ISL_BUMP_DEF ISL_BUMP_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
source [file join $::env(ISL_FLOW_DIR) setup.tcl]
source [file join $::env(ISL_FLOW_DIR) lib.tcl]

read_lef $::env(ISL_TECH_LEF)
foreach lef $::env(ISL_LEFS) {
  read_lef $lef
}
read_def $::env(ISL_BUMP_DEF)

set die [[ord::get_db_block] getDieArea]
if {abs([microns [$die xMax]] - $die_width) > 0.01} {
  error "the DEF is [microns [$die xMax]] um wide, the settings give $die_width"
}

set lines {}
lappend lines "# Bump feed points of isl_link on the M9 straps, written by scripts/bump_map.tcl."
lappend lines "# Bumps stand at a $bump_pitch um pitch for each rail, VSS offset by $bump_ground_offset um in x and y,"
lappend lines "# each over a $bump_size um square. Outline [format %.1f $die_width] x [format %.1f $die_height] um."
lappend lines "\[power\]"
foreach net {VDD VSS} {
  set points [bump_feed_points $net]
  if {[llength $points] == 0} {
    error "no feed points for $net"
  }
  set items {}
  foreach point $points {
    lassign $point layer x y
    lappend items "  \[\"$layer\", $x, $y\],"
  }
  lappend lines "sources.$net = \["
  foreach item $items {
    lappend lines $item
  }
  lappend lines "\]"
  puts "bumps: $net [llength [bump_sites $net]] bumps, [llength $points] feed points"
}

set handle [open $::env(ISL_BUMP_MAP) w]
puts $handle [join $lines "\n"]
close $handle
