# POST_DETAIL_ROUTE_TCL of the top: hold and setup on the extracted wires
# Extraction moves the trunk, the bus and the port paths by a few ps against the global
# routes. laypnr's repair_routed_timing mends the ends that miss the margin now, routes and
# extracts again, and keeps the round only if it gains; -hold_missed_only leaves ends that
# meet the margin alone, which spares the thousands of partition outputs that meet hold
# at the ports by a few ps. The constraints and the bus budgets are read after a first
# extraction, so that the port budgets count from the mean clock arrival on the extracted
# wires.
set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/top/bus.tcl
extract_parasitics -for_timing -ext_model_file $::env(TOP_EXTRACTION_RULES)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
trunk_derate
bus_budgets
partition_hold_margin
set hold_cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)] \
  -extract_args [list -ext_model_file $::env(TOP_EXTRACTION_RULES)]
set_dont_use $hold_cells
global_connect
