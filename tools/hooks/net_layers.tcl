# layer ranges and length matching of single nets, with the router's own net command
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc match_net_lengths {tolerance nets} {
  set_net_routing -match_length $tolerance $nets
}
