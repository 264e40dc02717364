# POST_DETAIL_ROUTE_TCL of the partition: hold on the extracted wires
# Extraction takes up to about 8 ps of hold from ends that met the margin on the global
# routes. laypnr's repair_routed_timing mends the ends that miss it now, routes and
# extracts again, and keeps the round only if it gains; -hold_missed_only leaves ends that
# meet the margin alone. The constraints are read after a first extraction, so that the
# port budgets count from the mean clock arrival on the extracted wires.
set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $flow/chan/port_budgets.tcl
repair_routed_timing -hold_margin $::env(CHAN_ROUTED_HOLD_MARGIN) -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $flow/supplies.tcl
