# The router takes any detailed wires for its result, so they are removed first.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# layers and adjustments of the partition's flow
set config [open $root/flow/chan/config.mk]
set found [regexp -line {^export\s+CHAN_GRT_LAYER_ADJUSTMENTS\s*[?:]?=\s*(.*)$} [read $config] -> adjustments]
close $config
if {!$found} {
  puts "ERROR: no CHAN_GRT_LAYER_ADJUSTMENTS in the flow settings"
  exit 1
}
set_routing_layers -signal $tech(min_signal_layer)-$tech(partition_max_layer) \
  -clock $tech(min_clock_layer)-$tech(partition_max_layer)
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
