# The block's LEF abstract, read back, against the DEF of the layout it was
# written from. Every difference is printed, and any difference or anything
# that cannot be read fails the check.

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

foreach name {ISL_FLOW_DIR ISL_TECH_LEF ISL_LEFS ISL_CHECK_DEF ISL_CHECK_LEF} {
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
foreach path [list $::env(ISL_CHECK_DEF) $::env(ISL_CHECK_LEF)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
read_def $::env(ISL_CHECK_DEF)
read_lef $::env(ISL_CHECK_LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(ISL_CHECK_LEF) has no macro $design"
}

proc box_text {layer box} {
  lassign $box x0 y0 x1 y1
  return [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# Outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]], the DEF's die is [microns [$die dx]] x [microns [$die dy]]"
}

# Pins
# Shapes are compared as "layer box" items. A signal pin must have exactly
# the DEF's shapes. A supply pin is cut down to the bumps, so each of its
# shapes must lie within a DEF shape of its own pin on the same layer.
proc def_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return [lsort $shapes]
}

proc lef_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return [lsort $shapes]
}

set compared 0
set def_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend def_names $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is in the DEF but not in the LEF"
    continue
  }
  incr compared
  set expected [def_shapes $bterm]
  set found [lef_shapes $mterm]
  if {[llength $found] == 0} {
    fail "pin $name has no shape in the LEF"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $found {
      lassign $shape layer box
      set inside 0
      foreach other $expected {
        if {[lindex $other 0] eq $layer && [contains [lindex $other 1] $box]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        fail "pin $name: LEF [box_text $layer $box] lies on no DEF shape of $name"
      }
    }
    continue
  }
  if {$found ne $expected} {
    set lef_text [join [lmap shape $found {box_text {*}$shape}] ", "]
    set def_text [join [lmap shape $expected {box_text {*}$shape}] ", "]
    fail "pin $name: LEF $lef_text, DEF $def_text"
  }
}
foreach mterm [$master getMTerms] {
  if {[lsearch -exact $def_names [$mterm getName]] < 0} {
    fail "pin [$mterm getName] is in the LEF but not in the DEF"
  }
}

# Obstructions
# Each routing layer must be blocked over the notch, and M1 to M7 over the
# whole L as well.
set notch [list [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]]
set leg [list [$die xMin] [$die yMin] [$die xMax] [dbu $notch_y]]
set arm [list [$die xMin] [dbu $notch_y] [dbu $notch_x] [$die yMax]]
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $routing_layers_all {
  set parts [list notch $notch]
  if {$layer ni $power_only_layers} {
    lappend parts leg $leg arm $arm
  }
  foreach {part box} $parts {
    set covered 0
    if {[dict exists $blocked $layer]} {
      foreach obstruction [dict get $blocked $layer] {
        if {[contains $obstruction $box]} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      fail "$layer is not blocked over the $part [box_text $layer $box]"
    }
  }
}

# Pins as read here, for the reading in KLayout
if {[info exists ::env(ISL_LEF_PINS)] && $::env(ISL_LEF_PINS) ne ""} {
  set handle [open $::env(ISL_LEF_PINS) w]
  puts $handle "size [microns [$master getWidth]] [microns [$master getHeight]]"
  puts $handle "notch [join [lmap value $notch {microns $value}]]"
  foreach mterm [$master getMTerms] {
    foreach shape [lef_shapes $mterm] {
      lassign $shape layer box
      puts $handle "[$mterm getName] $layer [join [lmap value $box {microns $value}]]"
    }
  }
  close $handle
}

puts "lef check: $compared pins compared, [llength [$master getMTerms]] in the LEF, [llength $def_names] in the DEF"
if {$failures > 0} {
  puts "lef check: $failures failed"
  exit 1
}
puts "lef check: passed"
