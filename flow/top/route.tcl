source [file join [file dirname [info script]] bus.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_partition_insertion

# port budgets from the built tree, and the bus budgets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
trunk_derate
bus_budgets

# layers and their capacity
apb_layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(TOP_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(TOP_GRT_M6_ADJUSTMENT)
