# gatesyn script for isl_link, run by tools.mk

set out $::env(ISL_SYNTH_OUT)
set top $::env(ISL_TOP)
set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
read_liberty -dont_use $::env(ISL_DONT_USE) {*}$::env(ISL_LIBS_SLOW)

# Sources from the file list
set sources {}
set includes {}
set list_file [open $::env(ISL_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folders]} {
        foreach folder [split [string trimright $folders +] +] {
            lappend includes $folder
        }
    } elseif {[string match -* $line] || [string match +* $line]} {
        error "$::env(ISL_RTL_LIST): option '$line' is not understood"
    } else {
        lappend sources $line
    }
}
close $list_file
if {![llength $sources]} {
    error "$::env(ISL_RTL_LIST) names no source"
}
set include_options {}
foreach folder $includes {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$sources

# Registers stay as written
# Without these, the lane pointer copies and synchronizer stages that are equal from reset are joined into one flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(ISL_SDC_DIR) $::env(ISL_SDC)

# Instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv

# Cell counts: total, logic (buffers and ties aside), flops, clock gates, macros, and each threshold flavour
set counts [dict create total 0 logic 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0]
set flavours [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match fakeram* $master]} {
        dict incr counts macros
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match {TIE*} $master]} {
        dict incr counts ties
    } elseif {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
}
set report [open $out/report.txt w]
puts $report "design       $top"
puts $report "core_clk     [format %.1f [get_property [get_clocks core_clk] period]] ps"
foreach name {total logic flops clock_gates macros buffers ties} {
    puts $report [format "%-12s %d" $name [dict get $counts $name]]
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
foreach {flavour label} {L LVT R RVT SL SLVT SRAM SRAM} {
    if {[dict exists $flavours $flavour]} {
        set count [dict get $flavours $flavour]
        puts $report [format "%-12s %d (%.1f%%)" $label $count [expr {100.0 * $count / max(1, $standard)}]]
    }
}
puts $report "unbuffered   [format %.1f [worst_slack -max]] ps worst slack, wires by fan-out"
close $report
