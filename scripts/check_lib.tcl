# Procedures shared by the project's checks on a stage database

# The checks time the committed constraints alone, without the flow's own
# bounds (read_constraints)
set ::flow_bounds 0

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Lines of the check's report go to the log and, where one is named, to the
# report file.
proc say {text} {
  puts $text
  if {[info exists ::env(ISL_CHECK_REPORT)] && $::env(ISL_CHECK_REPORT) ne ""} {
    set handle [open $::env(ISL_CHECK_REPORT) a]
    puts $handle $text
    close $handle
  }
}

# Open items
# Each row of the pending file is a key and a reason. A miss whose key is
# listed is reported but does not fail the check.
proc read_pending {path} {
  if {![file readable $path]} {
    error "cannot read the pending file $path"
  }
  set keys [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      close $handle
      error "$path line $number has a key without a reason: $line"
    }
    dict set keys $key $reason
  }
  close $handle
  set ::pending_path $path
  set ::pending_keys $keys
  set ::misses 0
  set ::listed_misses 0
  set ::faults 0
}

proc miss {key text} {
  incr ::misses
  if {[dict exists $::pending_keys $key]} {
    incr ::listed_misses
    say "MISS $key $text (listed in $::pending_path)"
  } else {
    say "MISS $key $text"
  }
}

# A fault in what the check reads, which no pending row can excuse
proc fault {text} {
  incr ::faults
  say "FAIL: $text"
}

# Ends the check: a fault or a miss that is not listed fails it.
proc finish_check {} {
  set open [expr {$::misses - $::listed_misses}]
  say "$::misses misses, $::listed_misses of them listed in $::pending_path, $::faults faults"
  if {$open > 0 || $::faults > 0} {
    exit 1
  }
}

# Design for timing
# The stage database is read with one corner's libraries (the slow ones
# unless the caller names the fast list) and the functional constraints,
# with every clock propagated. Parasitics come from a SPEF where one is
# given, otherwise from the placement.
proc load_for_timing {database {libraries ISL_LIBS_SLOW}} {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  foreach lib [required_env $libraries] {
    read_liberty $lib
  }
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_lef [required_env ISL_TECH_LEF]
    foreach lef [required_env ISL_LEFS] {
      read_lef $lef
    }
    read_def $database
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set spef [optional_env ISL_CHECK_SPEF ""]
  if {$spef ne ""} {
    read_spef $spef
    return
  }

  # Routed stages, the ECO stage among them, are timed on extracted wires
  if {[regexp {(4_route|5_final|6_eco)\.odb$} $database]} {
    extract_wires
    return
  }

  # Without a SPEF or wires, the wires are estimated as the clock tree stage estimated
  # them: clock wires by M5, and the trunks and upper levels on the clock layers.
  # Other estimates gave up to 70 ps more insertion than the stage measured.
  # A DEF without tracks, such as a bad case, keeps the plain estimate.
  if {[file extension $database] eq ".odb"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_wire_rc -clock -layer $::clock_wire_layer
    keep_clock_trunks
    renew_net_rules
  }
  estimate_parasitics -placement
}

# Utilization over the L
# Cells and macros without fill and decaps, over the L that the die outline
# gives: the bounding box less the notch of a third of its width and half its
# height.
proc utilization_over_l {block} {
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $per_micron}]
  set height [expr {double([$die dy]) / $per_micron}]
  set l_area [expr {$width * $height - ($width / 3.0) * ($height / 2.0)}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]
  }
  if {$l_area <= 0.0} {
    error "the die has no area"
  }
  return [list $area $l_area [expr {100.0 * $area / $l_area}]]
}
