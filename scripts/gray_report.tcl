# Skew and delay of the Gray pointer buses between clocks, bus by bus

source [file join [file dirname [info script]] check_lib.tcl]
set flow_dir [required_env ISL_FLOW_DIR]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

read_pending [optional_env ISL_PENDING signoff/pending]
load_for_timing [required_env ISL_CHECK_DB]

set skew_limit 100.0
set delay_limit 500.0
set bits_per_bus 4
set lane_total 16

# Bus kinds: launch clock, capture clock, launch register, synchronizer first
# stage. The lane and the bit are the two groups of each pattern.
set bus_kinds {
  rx_write {
    rx_clk_%d core_clk
    {\.lane\[([0-9]+)\]\.u_rx_lane\.write_pointer_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_rx_eb\.write_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  rx_read {
    core_clk rx_clk_%d
    {\.lane\[([0-9]+)\]\.u_rx_eb\.read_pointer_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_rx_lane\.read_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  tx_write {
    core_clk tx_clk
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.write_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.write_pointer_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  tx_read {
    tx_clk core_clk
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.read_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.read_pointer_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
}

# Registers of the buses
# Names are matched without the escapes of the database. A register name
# that ends in a bit number but carries the synthesis suffix still matches.
set launches [dict create]
set captures [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict for {kind setting} $bus_kinds {
    lassign $setting launch_clock capture_clock launch_pattern capture_pattern
    foreach role {launch capture} pattern [list $launch_pattern $capture_pattern] {
      if {[regexp "${pattern}(\\\$|\$)" $name -> lane bit]} {
        set key [list $kind $lane $bit]
        set table [expr {$role eq "launch" ? "launches" : "captures"}]
        if {[dict exists [set $table] $key]} {
          fault "two $role registers for $kind lane $lane bit $bit"
        }
        dict set $table $key $inst
      }
    }
  }
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Arrivals of one bit
# Returns {delay early late}: the worst delay from the launch clock pin to D,
# and the earliest and latest arrival at D with the clock latency, over the
# rising and falling bit.
proc bit_arrivals {launch capture} {
  set clock_pin [get_pins [$launch getName]/CLK]
  set data_pin [get_pins [$capture getName]/D]
  set latency [get_property $clock_pin arrival_max_rise]
  if {$latency eq "" || $latency eq "INF" || $latency eq "-INF"} {
    error "[$launch getName] has no clock arrival"
  }
  set delays {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -from $clock_pin -${edge}_to $data_pin -path_delay max]
    if {[llength $ends] == 0} {
      error "no path from [$launch getName] to [$capture getName]"
    }
    set points [get_property [lindex $ends 0] points]
    set output [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    # Paths under the crossing's max delay start at the clock pin without the
    # latency, so their arrivals already are delays. A path that ends up timed
    # with the latency shows it at the register output.
    if {$output >= $latency} {
      set arrival [expr {$arrival - $latency}]
    }
    lappend delays $arrival
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  return [list $high [expr {$latency + $low}] [expr {$latency + $high}]]
}

# Bus table
say [format "%-10s %4s %-10s %-10s %4s %8s %8s %8s %8s" bus lane from to bits skew_ps delay_ps early_ps late_ps]
set found 0
set worst [dict create]
dict for {kind setting} $bus_kinds {
  lassign $setting launch_clock capture_clock
  for {set lane 0} {$lane < $lane_total} {incr lane} {
    set from [format $launch_clock $lane]
    set to [format $capture_clock $lane]
    set early {}
    set late {}
    set delays {}
    set bits 0
    set missing {}
    for {set bit 0} {$bit < $bits_per_bus} {incr bit} {
      set key [list $kind $lane $bit]
      if {![dict exists $launches $key] || ![dict exists $captures $key]} {
        lappend missing $bit
        continue
      }
      set launch [dict get $launches $key]
      set capture [dict get $captures $key]
      set launch_clocks [clock_names [get_pins [$launch getName]/CLK]]
      set capture_clocks [clock_names [get_pins [$capture getName]/CLK]]
      if {$launch_clocks ne [list $from] || $capture_clocks ne [list $to]} {
        fault "$kind lane $lane bit $bit runs from {$launch_clocks} to {$capture_clocks}, not $from to $to"
        continue
      }
      lassign [bit_arrivals $launch $capture] delay bit_early bit_late
      lappend delays $delay
      lappend early $bit_early
      lappend late $bit_late
      incr bits
    }
    if {[llength $missing] > 0} {
      fault "$kind lane $lane: no launch register or synchronizer for bits $missing"
    }
    if {$bits == 0} {
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    set delay [tcl::mathfunc::max {*}$delays]
    say [format "%-10s %4d %-10s %-10s %4d %8.1f %8.1f %8.1f %8.1f" $kind $lane $from $to $bits $skew $delay \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    if {$bits == $bits_per_bus} {
      incr found
    }
    foreach figure {skew delay} limit [list $skew_limit $delay_limit] {
      set value [set $figure]
      if {![dict exists $worst $kind $figure] || $value > [dict get $worst $kind $figure]} {
        dict set worst $kind $figure $value
      }
      if {$value > $limit} {
        miss gray_${kind}_$figure "lane $lane $figure [format %.1f $value] ps over $limit ps"
      }
    }
  }
}

say ""
say [format "%-10s %8s %8s" bus skew_ps delay_ps]
dict for {kind figures} $worst {
  say [format "%-10s %8.1f %8.1f" $kind [dict get $figures skew] [dict get $figures delay]]
}
set expected [expr {[dict size $bus_kinds] * $lane_total}]
say "buses with all $bits_per_bus bits: $found of $expected"
if {$found != $expected} {
  fault "$found complete Gray buses found, $expected expected"
}
finish_check
