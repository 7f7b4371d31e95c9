# LEF abstract of the block for the chip

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_HANDOFF_STAGE]
set lef_file [setting_from_env ISL_HANDOFF_LEF]
set header [setting_from_env ISL_HANDOFF_HEADER]

read_db [file join $out_dir $stage.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
if {abs([microns [$die xMax]] - $die_width) > 0.01} {
  error "$stage is [microns [$die xMax]] um wide, the settings give $die_width"
}

# Supply pins at the bumps
# The stage's supply pins are whole M9 straps, but the chip meets the block
# only at its bumps. In this session each pin is cut down to the pieces of its
# straps that lie under a bump square, one port a bump. The database is not
# written back.
proc strap_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_size / 2.0}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$stage has no $name pin"
  }
  set straps [strap_boxes [$bterm getNet]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pieces 0
  foreach site [bump_sites $name] {
    lassign $site x y
    set pad_x0 [dbu [expr {$x - $half}]]
    set pad_x1 [dbu [expr {$x + $half}]]
    set pad_y0 [dbu [expr {$y - $half}]]
    set pad_y1 [dbu [expr {$y + $half}]]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 < $pad_x0 || $x1 > $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} {
        continue
      }
      odb::dbBox_create $bpin $m9 $x0 [expr {max($y0, $pad_y0)}] $x1 [expr {min($y1, $pad_y1)}]
      incr found
    }
    if {$found == 0} {
      error "bump of $name at ($x, $y) has no M9 strap of its net under it"
    }
    incr pieces $found
  }
  puts "lef: $name [llength [bump_sites $name]] bumps, $pieces pin shapes on M9"
}

# Abstract
# Every layer that the block uses is blocked over the whole bounding box, the
# notch included, since the kit's technology LEF has no overlap layer for an
# L-shaped outline.
set written $lef_file.written
write_abstract_lef -bloat_occupied_layers $written

# The project's header stands in place of the writer's banner.
set out [open $lef_file w]
puts $out "# $header"
puts -nonewline $out [join [lines_without_banner $written] \n]
close $out
file delete $written
puts "lef: [llength [$block getBTerms]] pins written to $lef_file"
