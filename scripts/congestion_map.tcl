# Global route of a placed or clock-tree stage without repair, for judging
# floorplan and placement changes. Writes the router's congestion report, a
# gcell map, the nets across the given cuts and through the congested gcells
# grouped by unit, and the spread of each unit's cells, under
# reports/trial/<ISL_TRIAL_NAME>/.
#
#   make layout-script SCRIPT=scripts/congestion_map.tcl ISL_TRIAL_NAME=base

set flow_dir $::env(ISL_FLOW_DIR)
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

set stage [setting_from_env ISL_TRIAL_STAGE 2_place]
set trial [setting_from_env ISL_TRIAL_NAME]
set cuts_x [setting_from_env ISL_TRIAL_CUTS_X [list [expr {$die_width / 4.0}] [expr {5.0 * $die_width / 12.0}]]]
set cuts_y [setting_from_env ISL_TRIAL_CUTS_Y [expr {$die_height / 2.0}]]
set hot_box [setting_from_env ISL_TRIAL_HOT_BOX [list 0 0 $die_width $die_height]]
set bin [setting_from_env ISL_TRIAL_BIN 4.0]
set dir [file join $report_dir trial $trial]
file mkdir $dir

load_stage $stage
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Units and their spread
label_units
set handle [open [file join $dir units.txt] w]
puts $handle [format "%-40s %7s %9s %7s %7s %7s %7s %7s %7s" unit cells area_um2 x_mean y_mean x_p10 x_p90 y_p10 y_p90]
foreach unit [lsort [dict keys $unit_members]] {
  set xs {}
  set ys {}
  set area 0.0
  foreach inst [dict get $unit_members $unit] {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set count [llength $xs]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(0.9 * ($count - 1))}]
  puts $handle [format "%-40s %7d %9.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $unit $count $area \
                  [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
                  [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
close $handle

# Nets across the cuts
# A net crosses a cut when its pins lie on both sides. Each crossing net is
# keyed by the units of its driver and of its loads.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [inst_centre $inst] x y
    lappend points [list $x $y [unit_of $inst] [$iterm isOutputSignal]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set io [expr {[$bterm getIoType] eq "INPUT"}]
    lappend points [list $x $y port [expr {$io}]]
  }
  return $points
}

set crossings [dict create]
set totals [dict create]
set net_keys [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points [net_points $net]
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set driver ?
  set loads {}
  foreach point $points {
    if {[lindex $point 3]} {
      set driver [lindex $point 2]
    } else {
      lappend loads [lindex $point 2]
    }
  }
  set key "$driver > [join [lsort -unique $loads] { }]"
  dict set net_keys [$net getName] $key
  foreach cut $cuts_x {
    if {[tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
      dict incr crossings "x=$cut\t$key"
      dict incr totals "x=$cut"
    }
  }
  foreach cut $cuts_y {
    if {[tcl::mathfunc::min {*}$ys] < $cut && [tcl::mathfunc::max {*}$ys] > $cut} {
      dict incr crossings "y=$cut\t$key"
      dict incr totals "y=$cut"
    }
  }
}
set handle [open [file join $dir crossings.txt] w]
dict for {cut count} $totals {
  puts $handle "total $cut $count"
}
set rows {}
dict for {key count} $crossings {
  lappend rows [list $count $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count key
  if {$count < 20} {
    break
  }
  puts $handle "$count\t$key"
}
close $handle

# Global route
# ISL_TRIAL_LAYER_ADJUSTMENTS (layer value ...) replaces the stage's
# per-layer adjustments for this trial alone.
if {[info exists ::env(ISL_TRIAL_LAYER_ADJUSTMENTS)]} {
  set global_route_layer_adjustments $::env(ISL_TRIAL_LAYER_ADJUSTMENTS)
}
apply_global_route_settings
set report [file join $dir congestion.rpt]
global_route -allow_congestion -congestion_report_file $report

# Congested gcells
# Each entry of the report is a gcell over its adjusted capacity, with the
# nets that pass it. Nets are counted once for every such gcell inside the
# hot box, by the units of their driver and loads.
lassign $hot_box hot_x0 hot_y0 hot_x1 hot_y1
set congested 0
set over_115 0
set excess 0
set worst 0.0
set hot_keys [dict create]
set sources {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[string match "srcs:*" $line]} {
    set sources [regsub -all {net:} [string range $line 5 end] {}]
  } elseif {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
    incr congested
    incr excess $over
    set load [expr {$capacity > 0 ? double($usage) / $capacity : 4.0}]
    set worst [expr {max($worst, $load)}]
    if {$load > 1.15} {
      incr over_115
    }
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    if {$x >= $hot_x0 && $x < $hot_x1 && $y >= $hot_y0 && $y < $hot_y1} {
      foreach name $sources {
        if {[dict exists $net_keys $name]} {
          dict incr hot_keys [dict get $net_keys $name]
        }
      }
    }
  }
}
close $handle

set handle [open [file join $dir summary.txt] w]
foreach {name value} [list congested_gcells $congested over_115_gcells $over_115 excess_tracks $excess \
                        worst_pct [format %.0f [expr {100.0 * $worst}]]] {
  puts $handle "$name $value"
  puts "figure trial_$trial $name $value"
}
close $handle

set rows {}
dict for {key count} $hot_keys {
  lappend rows [list $count $key]
}
set handle [open [file join $dir hot_nets.txt] w]
puts $handle "box $hot_box"
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
  puts $handle [join $row \t]
}
close $handle

# Gcell map in bins of the given size, as used and free tracks by direction
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach name [split_layer_range $signal_layers] {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend layers [list $layer [string index [$layer getDirection] 0]]
}
set map [dict create]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set column [expr {int([microns [lindex $grid_x $i]] / $bin)}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set row [expr {int([microns [lindex $grid_y $j]] / $bin)}]
    foreach item $layers {
      lassign $item layer direction
      dict update map "$column $row $direction" cell {
        lassign [expr {[info exists cell] ? $cell : {0 0}}] used capacity
        set cell [list [expr {$used + [$grid getUsage $layer $i $j]}] \
                    [expr {$capacity + [$grid getCapacity $layer $i $j]}]]
      }
    }
  }
}
set handle [open [file join $dir gcells.csv] w]
puts $handle "column,row,direction,used,capacity"
dict for {key cell} $map {
  puts $handle [join [concat $key $cell] ,]
}
close $handle
puts "trial $trial: wrote $dir"
