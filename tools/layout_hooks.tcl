# per-net layer ranges
# The router's own command, which the global and detailed router both keep to. The clock
# layer range of set_routing_layers covers only the tree's trunk nets.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
