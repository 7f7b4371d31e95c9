# Picture of a placed or routed layout, from its DEF

foreach name {ISL_TECH_LEF ISL_LEFS ISL_PICTURE_DEF ISL_PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

read_lef $::env(ISL_TECH_LEF)
foreach lef $::env(ISL_LEFS) {
  read_lef $lef
}
read_def $::env(ISL_PICTURE_DEF)

set width 1200
if {[info exists ::env(ISL_PICTURE_WIDTH)]} {
  set width $::env(ISL_PICTURE_WIDTH)
}

# At a width of about 800 pixels a row is under a pixel tall, and the cells'
# outlines merge into a dark field. The cells are shown as a placement density
# map on a 2 um grid instead, over which the macros, the pins and the empty
# notch stand out. Wires, supply straps, taps and fill are left out.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
save_image -width $width \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} \
  $::env(ISL_PICTURE)
if {![file exists $::env(ISL_PICTURE)]} {
  error "no picture was written"
}
