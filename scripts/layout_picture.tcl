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

# Supply straps hide the cells at this size, so they are left out.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $::env(ISL_PICTURE)
if {![file exists $::env(ISL_PICTURE)]} {
  error "no picture was written"
}
