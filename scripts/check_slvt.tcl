# SLVT share of the cells and utilization over the L

source [file join [file dirname [info script]] check_lib.tcl]
set flow_dir [required_env ISL_FLOW_DIR]
source [file join $flow_dir setup.tcl]

read_pending [optional_env ISL_PENDING signoff/pending]
set database [required_env ISL_CHECK_DB]
if {![file readable $database]} {
  error "cannot read $database"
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
set block [ord::get_db_block]

set slvt_limit 25.0

# Cells by threshold voltage
# The flavour is the suffix of the ASAP7 cell name. Taps, fill and decaps
# hold no logic and are counted apart.
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
    fault "cell [$inst getName] of $name has no threshold voltage suffix"
    continue
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "$database holds no standard cells"
}
say [format "%-8s %9s %8s" flavour cells share]
dict for {flavour count} $counts {
  say [format "%-8s %9d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
say [format "%-8s %9d" total $total]
say [format "%-8s %9d" physical $physical]
say [format "%-8s %9d" macros $macros]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]

# Utilization over the L, counted as the floorplan check counts it
lassign [utilization_over_l $block] area l_area utilization
lassign $utilization_band low high
say ""
say [format "%-22s %10.1f" cell_area_um2 $area]
say [format "%-22s %10.1f" l_area_um2 $l_area]
say [format "%-22s %10.2f" utilization_pct $utilization]
say ""

if {$slvt_share > $slvt_limit} {
  miss slvt_share "SLVT [format %.2f $slvt_share]% of cells over $slvt_limit%"
}
if {$utilization < $low || $utilization > $high} {
  miss utilization "utilization [format %.2f $utilization]% over the L outside $low to $high%"
}
finish_check
