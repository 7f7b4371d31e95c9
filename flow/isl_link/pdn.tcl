# Power grid: rails on M1 and M2, straps on M5 and M6 over cells and SRAMs,
# sparse M7 straps up to wide M8 and M9 straps under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pdn_m7_pitch / 2.0 - 0.544}] \
  -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pdn_m8_pitch / 2.0 - 1.6}] \
  -pitch $pdn_m8_pitch -offset 1.0

# M9 straps run in pairs under each column of bumps, VDD under the VDD
# columns and VSS under the VSS columns, so that every bump's pad covers two
# straps of its own net. A strap's offset is that of its centre line.
set m9_width 1.6
lassign $bump_origin column_x
foreach side {-1 1} {
  set centre [expr {$column_x + $side * $bump_strap_offset}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_ground_offset - $m9_width}] \
    -pitch $bump_pitch -offset [expr {$centre - $core_x0}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 keep the via arrays within the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins run on M4 across the whole macro, and the M5 straps of
# the core grid pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $queue_master $replay_master] \
  -halo [list $macro_pdn_halo $macro_pdn_halo $macro_pdn_halo $macro_pdn_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
