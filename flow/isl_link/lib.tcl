# isl_link flow library: procedures common to the stages

# Units and grids

proc dbu {microns} {
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {round($microns * $per_micron)}]
}

proc microns {value} {
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($value) / $per_micron}]
}

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

proc snap_site_x {x} {
  return [snap_up $x $::site_width $::core_margin]
}

proc snap_row_y {y} {
  return [snap_up $y $::row_height $::core_margin]
}

# Outline and regions

proc core_box {} {
  set x1 [snap_down [expr {$::die_width - $::core_margin}] $::site_width $::core_margin]
  set y1 [snap_down [expr {$::die_height - $::core_margin}] $::row_height $::core_margin]
  return [list $::core_margin $::core_margin $x1 $y1]
}

proc notch_box {} {
  return [list $::notch_x $::notch_y $::die_width $::die_height]
}

# Rows stop at the site and row grid lines at or below the notch's corner.
proc notch_row_corner {} {
  set x0 [snap_down $::notch_x $::site_width $::core_margin]
  set y0 [snap_down $::notch_y $::row_height $::core_margin]
  return [list $x0 $y0]
}

proc region_box {name} {
  if {![dict exists $::regions $name]} {
    error "unknown region $name"
  }
  set scale_x [expr {$::die_width / $::reference_width}]
  set scale_y [expr {$::die_height / $::reference_height}]
  lassign [dict get $::regions $name] x0 y0 x1 y1
  return [list [expr {$x0 * $scale_x}] [expr {$y0 * $scale_y}] \
            [expr {$x1 * $scale_x}] [expr {$y1 * $scale_y}]]
}

proc l_area {} {
  return [expr {$::die_width * $::die_height - ($::die_width - $::notch_x) * ($::die_height - $::notch_y)}]
}

# Outline rule
# The die is the widest step of the outline grid at which the floorplan's
# cells, taps and macros still fill the target share of the L, and whose
# W x H stays within the die area goal.
proc outline_width {area goal} {
  set width [expr {min(sqrt(12.0 * $area / (5.0 * $::target_utilization)), sqrt(2.0 * $goal))}]
  return [snap_down $width $::outline_step]
}

# The die area goal of the limits file
proc die_area_goal {} {
  set path [setting_from_env ISL_LIMITS]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> goal]} {
    error "$path holds no die_area_um2 goal"
  }
  return [expr {double($goal)}]
}

# Lane slices
# W/16 falls between sites, so each slice edge goes to the nearest site line
# and neighbouring slices differ by one site at most.
proc lane_slice {lane} {
  set sites [expr {round($::die_width / $::site_width)}]
  set x0 [expr {round(double($lane) * $sites / $::lane_count) * $::site_width}]
  set x1 [expr {round(double($lane + 1) * $sites / $::lane_count) * $::site_width}]
  return [list $x0 $x1]
}

# Libraries and design

# Tool commands under neutral names
source [setting_from_env ISL_PNR_HOOKS]

proc read_libraries {} {
  define_corners slow fast
  foreach lib [setting_from_env ISL_LIBS_SLOW] {
    read_liberty -corner slow $lib
  }
  foreach lib [setting_from_env ISL_LIBS_FAST] {
    read_liberty -corner fast $lib
  }
}

proc load_netlist {} {
  read_libraries
  read_lef [setting_from_env ISL_TECH_LEF]
  foreach lef [setting_from_env ISL_LEFS] {
    read_lef $lef
  }
  read_verilog [setting_from_env ISL_NETLIST]
  link_design $::design
}

proc load_stage {stage} {
  read_libraries
  read_db [file join $::out_dir $stage.odb]
}

proc read_constraints {} {
  read_sdc [setting_from_env ISL_SDC]
  source [file join $::platform_dir setRC.tcl]

  # M8 and M9 carry only the grid, and the platform gives them no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Estimates follow the extraction rules that the routing stage extracts
  # with. On set_wire_rc alone the clock tree stage read setup 71 ps better
  # than the same placement timed with these rules.
  forecast_extraction [file join $::platform_dir rcx_patterns.rules]

  set_timing_derate -early $::timing_derate_early
  set_timing_derate -late $::timing_derate_late
  set_dont_use $::dont_use_cells
  price_setup_repair $::repair_area_per_period
  if {![info exists ::flow_bounds] || $::flow_bounds} {
    bound_gray_buses
  }
}

# Gray pointer buses
# The constraints bound each crossing path at 500 ps, while the bits of a Gray
# pointer must also reach their synchronizers within 100 ps of each other (the
# Gray pointer report). The flow alone holds each bit's path from its pointer
# register to its synchronizer's first stage to the tighter bound of the
# setting, so that no bit is left far longer than the others; sign-off reads
# the constraints as committed, and the project's checks time them alone
# (they set ::flow_bounds to 0). The flow's stage figures include these paths.
proc bound_gray_buses {} {
  set paths 0
  foreach {launch capture} $::gray_buses {
    set from [get_cells -quiet $launch]
    set to [get_cells -quiet $capture]
    if {[llength $from] == 0 || [llength $to] == 0} {
      error "Gray bus $launch to $capture matches no register"
    }
    set_max_delay $::gray_bus_max_delay -ignore_clock_latency -from $from -to $to
    incr paths [llength $to]
  }
  puts "timing: $paths Gray pointer bits bounded at $::gray_bus_max_delay ps"
}

# Extraction of routed wires
# The technology LEF gives the cut layers no resistance, so extraction alone
# would leave out the ohms of every via, which the platform's wire values give
# the estimates before routing. Each cut layer takes the resistance that the
# platform's setRC.tcl gives its via (in kilohms there, in ohms a cut here).
proc set_cut_resistances {} {
  set handle [open [file join $::platform_dir setRC.tcl]]
  set found 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        close $handle
        error "setRC.tcl names the via layer $via, which the technology lacks"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr found
    }
  }
  close $handle
  if {$found == 0} {
    error "setRC.tcl gives no via resistance"
  }
}

# Extracted parasitics replace the estimates in the timer at once.
proc extract_wires {} {
  set_cut_resistances
  extract_for_timing [file join $::platform_dir rcx_patterns.rules]
}

# Behind the tree the SDC is read again with clock_tree_built set, so that
# its port budgets follow the propagated clocks.
proc read_constraints_behind_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc lib_cell_name {pattern} {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] == 0} {
    error "no library cell matches $pattern"
  }
  return [get_name [lindex $cells 0]]
}

proc find_master {pattern} {
  set master [[ord::get_db] findMaster [lib_cell_name $pattern]]
  if {$master eq "NULL"} {
    error "no LEF master for $pattern"
  }
  return $master
}

# Masters that have no timing view, such as taps and fill
proc lef_master_name {pattern} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        return [$master getName]
      }
    }
  }
  error "no LEF master matches $pattern"
}

# Macros, found by master and instance name

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc find_one_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, 1 expected"
  }
  return [lindex $found 0]
}

# A macro's signal pins must lie on the tracks of their layer, so its row is
# moved up until the first pin's centre line meets a track. Every pin of the
# SRAMs used here stands on the same pitch as the tracks.
proc macro_row_y {master y} {
  set pin_layer ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_layer [$box getTechLayer]
        set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
      break
    }
    break
  }
  if {$pin_layer eq ""} {
    error "[$master getName] has no signal pin"
  }
  set grid [[ord::get_db_block] findTrackGrid $pin_layer]
  lassign [$grid getGridPatternY 0] origin count step
  set row [dbu $::row_height]
  set base [dbu [snap_row_y $y]]
  for {set tries 0} {$tries < 64} {incr tries} {
    set candidate [expr {$base + $tries * $row}]
    if {($candidate + $pin_centre - $origin) % $step == 0} {
      return [microns $candidate]
    }
  }
  error "no row puts the pins of [$master getName] on tracks"
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Boxes of the design as {x0 y0 x1 y1} in microns

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc add_placement_blockage {box} {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Removes the parts of the rows that overlap a box, site by site.
proc cut_rows_in_box {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x0 [microns [$row_box xMin]]
    set row_x1 [microns [$row_box xMax]]
    set row_y0 [microns [$row_box yMin]]
    set row_y1 [microns [$row_box yMax]]
    if {$row_y1 <= $y0 + 1e-6 || $row_y0 >= $y1 - 1e-6 || $row_x1 <= $x0 + 1e-6 || $row_x0 >= $x1 - 1e-6} {
      continue
    }
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {int(floor(($x0 - $row_x0) / $site_width + 1e-6))}]
    set right_start [expr {int(ceil(($x1 - $row_x0) / $site_width - 1e-6))}]
    set total_sites [$row getSiteCount]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL \
        $left_sites [$site getWidth]
    }
    if {$right_start < $total_sites} {
      set origin_x [expr {[$row_box xMin] + $right_start * [$site getWidth]}]
      odb::dbRow_create $block ${name}_east $site $origin_x [$row_box yMin] $orient HORIZONTAL \
        [expr {$total_sites - $right_start}] [$site getWidth]
    }
    incr cut
  }
  return $cut
}

proc add_routing_blockage {box layers} {
  lassign $box x0 y0 x1 y1
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create [ord::get_db_block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Instances

proc insts_of_masters {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc name_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders instances in a boustrophedon over horizontal bands, so that
# neighbours in the list are neighbours on the die.
proc order_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {int(floor($y / $band))}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Splits instances into a number of compact groups by recursive bisection
# along the longer side, with sizes kept in proportion.
proc bisect_groups {insts count} {
  if {$count <= 1} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $inst]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
  set first_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat \
            [bisect_groups [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
            [bisect_groups [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Buffer trees: loads are clustered by location, each cluster gets a buffer at
# its centre, and the buffers are clustered again until one net remains.
proc build_buffer_tree {net buffer_master fanout prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set groups [bisect_iterm_groups $loads $count]
    set next_loads {}
    foreach group $groups {
      set name "${prefix}_${level}_[incr buffers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [iterm_centroid $group] x y
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      set input [buffer_iterm $buffer INPUT]
      set output [buffer_iterm $buffer OUTPUT]
      $output connect $branch
      $input connect $net
      lappend next_loads $input
    }
    set loads $next_loads
    incr level
  }
  return $buffers
}

proc buffer_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc iterm_centre {iterm} {
  return [inst_centre [$iterm getInst]]
}

proc iterm_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc bisect_iterm_groups {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
  set first_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat \
            [bisect_iterm_groups [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
            [bisect_iterm_groups [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Clock trees: sinks and leaf buffers below a net, through buffers,
# inverters and clock gates

proc clock_stage_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs == 1 && $output ne "" && ([string match BUF* $master] || [string match *INV* $master])} {
    return $output
  }
  return ""
}

proc clock_sinks_below {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [clock_stage_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {$output eq ""} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Leaf drivers: buffers below a net whose outputs reach registers directly,
# with or without those behind clock gates.
proc clock_leaf_drivers {net {through_gates 1}} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      set drives_sinks 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [clock_stage_output [$iterm getInst]]
        set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          if {$through_gates || !$gate} {
            lappend next [$output getNet]
          }
        } elseif {$output eq ""} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks && $current ne $net} {
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Bumps and their feed points on the M9 straps

proc bump_sites {net} {
  lassign $::bump_origin origin_x origin_y
  if {$net eq "VSS"} {
    set origin_x [expr {$origin_x + $::bump_ground_offset}]
    set origin_y [expr {$origin_y + $::bump_ground_offset}]
  }
  set half [expr {$::bump_size / 2.0}]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set notch [notch_box]
  set sites {}
  for {set y $origin_y} {$y + $half <= $core_y1} {set y [expr {$y + $::bump_pitch}]} {
    for {set x $origin_x} {$x + $half <= $core_x1} {set x [expr {$x + $::bump_pitch}]} {
      set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      if {[boxes_overlap $pad $notch]} {
        continue
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# Feed points: points along the centre line of each M9 strap of the net that
# runs under a bump's pad, spread over the pad's height.
proc bump_feed_points {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
    }
  }
  set half [expr {$::bump_size / 2.0}]
  set points {}
  foreach site [bump_sites $net_name] {
    lassign $site x y
    set found 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set centre_x [expr {($sx0 + $sx1) / 2.0}]
      if {$centre_x < $x - $half || $centre_x > $x + $half} {
        continue
      }
      foreach offset $::bump_point_offsets {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $sy0 && $point_y <= $sy1} {
          lappend points [list M9 [format %.3f $centre_x] [format %.3f $point_y]]
          incr found
        }
      }
    }
    if {$found == 0} {
      error "bump of $net_name at ($x, $y) has no M9 strap of its net under it"
    }
  }
  return $points
}

# Stage outputs

proc stage_report_dir {stage} {
  set dir [file join $::report_dir $stage]
  file mkdir $dir
  return $dir
}

# Cells added by a stage get their supply pins joined before it is written.
proc write_stage {stage} {
  global_connect
  write_db [file join $::out_dir $stage.odb]
  write_def [file join $::out_dir $stage.def]
}

proc cell_area_without_fill {} {
  set area 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE_SPACER $type] || [string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list $cells [expr {$area / $per_micron / $per_micron}]]
}

# Timing and size figures of a stage, also written as NAME VALUE lines to
# summary.txt for the run table.
proc report_stage {stage} {
  set dir [stage_report_dir $stage]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $dir setup_slow.rpt]
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $dir hold_fast.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > [file join $dir electrical.rpt]
  report_cell_usage -verbose > [file join $dir cell_usage.rpt]
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > [file join $dir setup_endpoints.rpt]
  report_units [file join $dir setup_endpoints.rpt] [file join $dir setup_units.txt]

  lassign [cell_area_without_fill] cells area
  set summary [dict create \
    setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns_ps [format %.1f [worst_slack -min -corner fast]] \
    hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]] \
    cells $cells \
    cell_area_um2 [format %.1f $area] \
    l_area_um2 [format %.1f [l_area]] \
    utilization_pct [format %.2f [expr {100.0 * $area / [l_area]}]]]
  set handle [open [file join $dir summary.txt] w]
  dict for {name value} $summary {
    puts $handle "$name $value"
    puts "figure $stage $name $value"
  }
  close $handle
  return $summary
}

# Failing endpoints by unit: the leading u_ instances of the endpoint's name,
# with lane and entry numbers folded.
proc report_units {endpoints_file units_file} {
  set worst [dict create]
  set count [dict create]
  set handle [open $endpoints_file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> pin slack]} {
      continue
    }
    set unit {}
    foreach part [split $pin .] {
      if {![regexp {^(u_|lane\[)} $part]} {
        break
      }
      lappend unit [regsub -all {\[[0-9]+\]} $part {[*]}]
    }
    set unit [join $unit .]
    if {$unit eq ""} {
      set unit (top)
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    dict incr count $unit
  }
  close $handle
  set rows {}
  dict for {unit slack} $worst {
    lappend rows [list $unit $slack [dict get $count $unit]]
  }
  set out [open $units_file w]
  puts $out [format "%-48s %10s %10s" unit worst_ps endpoints]
  foreach row [lsort -real -index 1 $rows] {
    puts $out [format "%-48s %10.1f %10d" {*}$row]
  }
  close $out
}

# Clock arrivals at the sinks: register clock pins and SRAM clock pins, found
# from each clock's port through buffers, inverters and clock gates.

proc clock_port_net {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources, 1 expected"
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock $clock has no port net"
  }
  return [$bterm getNet]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late arrival at SS of every sink of a clock, as {pin arrival macro} items.
proc clock_sink_arrivals {clock} {
  set items {}
  foreach iterm [clock_sinks_below [clock_port_net $clock]] {
    set pin [iterm_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "sink [get_full_name $pin] of $clock has no arrival"
    }
    lappend items [list [get_full_name $pin] $arrival [[[$iterm getInst] getMaster] isBlock]]
  }
  if {[llength $items] == 0} {
    error "clock $clock reaches no sink"
  }
  return $items
}

proc mean_register_arrival {items} {
  set sum 0.0
  set count 0
  foreach item $items {
    lassign $item name arrival macro
    if {!$macro} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register sinks"
  }
  return [expr {$sum / $count}]
}

# Registers on port paths
# The clock sinks of a clock that its data input ports reach, or from which
# its data output ports are reached, of the ports whose names match the
# pattern. Returns {iterm ...}.
proc port_register_iterms {clock {pattern *}} {
  set sinks [dict create]
  foreach iterm [clock_sinks_below [clock_port_net $clock]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set sinks [string map {\\ ""} [[$iterm getInst] getName]] $iterm
    }
  }
  set clock_ports {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports || ![string match $pattern [get_full_name $port]]} {
      continue
    }
    switch [get_property $port direction] {
      input {lappend inputs $port}
      output {lappend outputs $port}
    }
  }
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $sinks $name]} {
      dict set found $name [dict get $sinks $name]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $sinks $name]} {
      dict set found $name [dict get $sinks $name]
    }
  }
  return [dict values $found]
}

# Offset of each port register's clock arrival at SS from the mean of its
# clock's registers, as {name offset} items.
proc port_register_offsets {clock {iterms {}}} {
  if {[llength $iterms] == 0} {
    set iterms [port_register_iterms $clock]
  }
  set mean [mean_register_arrival [clock_sink_arrivals $clock]]
  set items {}
  foreach iterm $iterms {
    set pin [iterm_pin $iterm]
    lappend items [list [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]]
  }
  return $items
}

# Insertion and skew of each clock at its sinks, and the advance of each SRAM
# clock pin on the mean of its clock's registers. Lines of the form
# "figure STAGE clock_NAME_insertion_ps" and "..._skew_ps" go to the log.
proc report_clock_arrivals {stage} {
  set dir [stage_report_dir $stage]
  set out [open [file join $dir clock_arrivals.txt] w]
  puts $out [format "%-12s %7s %9s %9s %9s %9s %9s" clock sinks min_ps max_ps skew_ps mean_ps srams]
  set advances {}
  set port_rows {}
  foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    set items [clock_sink_arrivals $clock]
    set arrivals [lmap item $items {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [mean_register_arrival $items]
    set srams 0
    foreach item $items {
      lassign $item name arrival macro
      if {$macro} {
        incr srams
        lappend advances [list $name $clock $arrival [expr {$mean - $arrival}]]
      }
    }
    puts $out [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %9d" $clock [llength $items] $low $high \
                 [expr {$high - $low}] $mean $srams]
    puts "figure $stage clock_${clock}_insertion_ps [format %.1f $high]"
    puts "figure $stage clock_${clock}_skew_ps [format %.1f [expr {$high - $low}]]"
    set offsets [lmap item [port_register_offsets $clock] {lindex $item 1}]
    if {[llength $offsets] > 0} {
      set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
      set over 0
      foreach offset $offsets {
        if {abs($offset) > $limit} {
          incr over
        }
      }
      lappend port_rows [format "%-12s %7d %9.1f %9.1f %9.1f %9d" $clock [llength $offsets] \
                           [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $limit $over]
      puts "figure $stage port_registers_${clock}_over $over"
    }
  }
  puts $out ""
  puts $out "Port registers: clock arrival at SS against the mean of the clock's registers"
  puts $out [format "%-12s %7s %9s %9s %9s %9s" clock count early_ps late_ps limit_ps over]
  foreach row $port_rows {
    puts $out $row
  }
  if {[llength $advances] > 0} {
    puts $out ""
    puts $out [format "%-56s %-10s %9s %10s" sram_pin clock arrival_ps advance_ps]
    foreach row [lsort -index 0 $advances] {
      puts $out [format "%-56s %-10s %9.1f %10.1f" {*}$row]
    }
  }
  close $out
}

# Clock gate copies

# Splits sinks into groups by halving along the longer side until every group
# fits within the span (width plus height) and holds at most the count. A
# group of at most the least count is not split further.
proc split_by_span {iterms span count least} {
  if {[llength $iterms] <= $least} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $count && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span $count $least] \
            [split_by_span [lrange $sorted $half end] $span $count $least]]
}

# A copy takes the clock and every enable of the gate, so it opens on the
# same cycles. The clock pin has the signal type CLOCK, not SIGNAL.
proc copy_clock_gate {inst name} {
  set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
  if {$copy eq "NULL"} {
    error "clock gate copy $name could not be made"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  foreach pin {CLK ENA SE} {
    if {[[$copy findITerm $pin] getNet] eq "NULL"} {
      error "clock gate copy $name has no net on $pin"
    }
  }
  return $copy
}

proc gated_loads {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each gate whose registers spread beyond the span, or number more than the
# count, gets one copy for each group of them, placed at the group's centre.
# Groups of at most the least count are not split.
# Returns the number of copies made.
proc split_clock_gate {inst span count least} {
  set loads [gated_loads $inst]
  if {[llength $loads] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set gated_net [[$inst findITerm GCLK] getNet]
  set groups [split_by_span $loads $span $count $least]
  set copies 0
  foreach group $groups {
    if {$copies == 0} {
      set gate $inst
    } else {
      set name "[$inst getName]_copy_$copies"
      set gate [copy_clock_gate $inst $name]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$copies"]
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [iterm_centroid $group] x y
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    incr copies
  }
  return [expr {$copies - 1}]
}

# Nets below a clock net that drive only buffers, inverters and clock gates,
# the upper levels of its tree.
proc clock_upper_nets {net} {
  set upper {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      set only_stages 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [clock_stage_output [$iterm getInst]]
        if {$output eq ""} {
          set only_stages 0
        } elseif {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
      if {$only_stages} {
        lappend upper $current
      }
    }
    set frontier $next
  }
  return $upper
}

# The trunks and upper levels of the core_clk and tx_clk trees run on the
# clock layers, and every estimate after the tree stage, the checks' too,
# must keep them there.
proc keep_clock_trunks {} {
  foreach port {core_clk tx_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach net [clock_upper_nets [$bterm getNet]] {
      keep_net_layers [$net getName] $::clock_layers
    }
  }
}

# Estimates take a net's non-default rule into account only where the rule
# was made in the same session, and a rule read with the database counts as
# none: the double-width trunks then came out 34 ps slower at the latest
# core_clk register than in the stage that built them. Each stored rule is
# therefore made again under a name of its own and given to its nets.
proc renew_net_rules {} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set name [$rule getName]
    if {![dict exists $copies $name]} {
      set widths {}
      set spacings {}
      foreach layer_rule [$rule getLayerRules] {
        set layer [[$layer_rule getLayer] getName]
        lappend widths $layer [microns [$layer_rule getWidth]]
        if {[$layer_rule getSpacing] > 0} {
          lappend spacings $layer [microns [$layer_rule getSpacing]]
        }
      }
      create_ndr -name ${name}_estimate -width $widths -spacing $spacings
      dict set copies $name ${name}_estimate
    }
    assign_ndr -ndr [dict get $copies $name] -net [$net getName]
  }
}

# Units of the design
# Registers and macros keep their unit in their names (the leading two u_ or
# lane levels, with indices folded). Other cells take the unit that most of
# their neighbours on small nets have, over a few rounds.

proc unit_from_name {name} {
  set unit {}
  foreach part [split [string map {\\ {}} $name] .] {
    if {[llength $unit] == 2 || ![regexp {^(u_|lane\[)} $part]} {
      break
    }
    lappend unit [regsub -all {\[[0-9]+\]} $part {[*]}]
  }
  return [join $unit .]
}

proc unit_of {inst} {
  if {[info exists ::unit_label($inst)]} {
    return $::unit_label($inst)
  }
  return other
}

proc label_units {{rounds 4} {largest_net 16}} {
  array unset ::unit_label
  set unlabelled {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
      continue
    }
    set unit [unit_from_name [$inst getName]]
    if {$unit ne ""} {
      set ::unit_label($inst) $unit
    } else {
      lappend unlabelled $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    set left {}
    foreach inst $unlabelled {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > $largest_net} {
          continue
        }
        foreach other $others {
          set neighbour [$other getInst]
          if {[info exists ::unit_label($neighbour)]} {
            dict incr votes $::unit_label($neighbour)
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set best ""
      set best_count 0
      dict for {unit count} $votes {
        if {$count > $best_count} {
          set best $unit
          set best_count $count
        }
      }
      lappend found $inst $best
    }
    foreach {inst unit} $found {
      set ::unit_label($inst) $unit
    }
    set unlabelled $left
  }
  set ::unit_members [dict create]
  foreach {inst unit} [array get ::unit_label] {
    dict lappend ::unit_members $unit $inst
  }
  return [llength $unlabelled]
}

# Layer names of a range such as M2-M7
proc split_layer_range {range} {
  lassign [split $range -] bottom top
  set tech [ord::get_db_tech]
  set names {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $bottom} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $top} {
      break
    }
  }
  return $names
}

# Capacity adjustments of global routing, by layer
proc apply_global_route_settings {} {
  foreach name [split_layer_range $::signal_layers] {
    set adjustment $::global_route_adjustment
    if {[dict exists $::global_route_layer_adjustments $name]} {
      set adjustment [dict get $::global_route_layer_adjustments $name]
    }
    set_global_routing_layer_adjustment $name $adjustment
  }
}
