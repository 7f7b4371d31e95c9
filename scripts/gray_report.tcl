# Skew and delay of the Gray pointer buses between clocks, bus by bus, at one corner

source [file join [file dirname [info script]] check_lib.tcl]
set flow_dir [required_env ISL_FLOW_DIR]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib.tcl]

# One corner a session, so that every arrival below is that corner's
set corner [optional_env ISL_CHECK_CORNER SS]
set corner_libraries [dict create SS ISL_LIBS_SLOW FF ISL_LIBS_FAST]
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner, SS or FF expected"
}
load_for_timing [required_env ISL_CHECK_DB] [dict get $corner_libraries $corner]
set ::faults 0

set bits_per_bus 4
set lane_total 16

# Bus kinds: launch register and synchronizer first stage. The lane and the
# bit are the two groups of each pattern.
set bus_kinds {
  rx_write {
    {\.lane\[([0-9]+)\]\.u_rx_lane\.write_pointer_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_rx_eb\.write_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  rx_read {
    {\.lane\[([0-9]+)\]\.u_rx_eb\.read_pointer_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_rx_lane\.read_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  tx_write {
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.write_gray\[([0-9]+)\]}
    {\.lane\[([0-9]+)\]\.u_tx_lane_fifo\.write_pointer_sync\[([0-9]+)\]\.u_sync\.stage_0}
  }
  tx_read {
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
    lassign $setting launch_pattern capture_pattern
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
    # Paths under the crossing's max delay start without the clock latency,
    # so their arrivals already are delays. A path timed with the latency
    # reaches the register output as late as the output's own arrival. Its
    # output alone cannot tell them apart: on lane 13 of eco-479-a52be82 a
    # clock-to-output of 113.8 ps passed the latency of 113.6 ps, and the bit
    # read 18.9 ps where it ran 132.5 ps.
    set output_point [lindex $points 0]
    set output [get_property $output_point arrival]
    set output_pin [get_property $output_point pin]
    set timed_output [tcl::mathfunc::max [get_property $output_pin arrival_max_rise] \
                        [get_property $output_pin arrival_max_fall]]
    set arrival [get_property [lindex $points end] arrival]
    if {$output > $timed_output - $latency / 2.0} {
      set arrival [expr {$arrival - $latency}]
    }
    lappend delays $arrival
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  return [list $high [expr {$latency + $low}] [expr {$latency + $high}]]
}

# Bus table
# One row a bus with the bits that could be timed and the clocks they carry.
# The limits, the bit count and the clocks are judged from these rows by
# check_gray_buses.py, together with the other corner's.
say [format "%-6s %-8s %4s %-9s %-9s %4s %8s %8s %8s %8s" \
       corner bus lane from to bits skew_ps delay_ps early_ps late_ps]
dict for {kind setting} $bus_kinds {
  for {set lane 0} {$lane < $lane_total} {incr lane} {
    set early {}
    set late {}
    set delays {}
    set from {}
    set to {}
    for {set bit 0} {$bit < $bits_per_bus} {incr bit} {
      set key [list $kind $lane $bit]
      if {![dict exists $launches $key] || ![dict exists $captures $key]} {
        continue
      }
      set launch [dict get $launches $key]
      set capture [dict get $captures $key]
      if {[catch {bit_arrivals $launch $capture} arrivals]} {
        fault "$kind lane $lane bit $bit: $arrivals"
        continue
      }
      lassign $arrivals delay bit_early bit_late
      foreach side {from to} register [list $launch $capture] {
        set clocks [clock_names [get_pins [$register getName]/CLK]]
        if {[llength $clocks] == 0} {
          set clocks none
        }
        lappend $side {*}$clocks
      }
      lappend delays $delay
      lappend early $bit_early
      lappend late $bit_late
    }
    if {[llength $delays] == 0} {
      continue
    }

    # Clocks of all bits, joined with commas where the bits disagree
    set from [join [lsort -unique $from] ,]
    set to [join [lsort -unique $to] ,]
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    set delay [tcl::mathfunc::max {*}$delays]
    say [format "%-6s %-8s %4d %-9s %-9s %4d %8.1f %8.1f %8.1f %8.1f" $corner $kind $lane $from $to \
           [llength $delays] $skew $delay [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

if {$::faults > 0} {
  exit 1
}
