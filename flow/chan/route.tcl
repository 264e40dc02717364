source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]

# layers and their capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(CHAN_GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::cells_before_global_route [instance_names]
