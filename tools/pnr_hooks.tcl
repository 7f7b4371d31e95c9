# Place-and-route commands that the layout scripts call by a neutral name

# Keeps the estimates and the router of each named net on a layer range.
proc keep_net_layers {net_names layers} {
  foreach name $net_names {
    set_net_routing -layers $layers [get_nets $name]
  }
}
