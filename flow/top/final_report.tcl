source [file join [file dirname [info script]] bus.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_partition_insertion

# routed timing from extracted wires, against the project's constraints as sign-off reads
# them, then the bus budgets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
trunk_derate
report_stage_slack $::env(REPORTS_DIR)/6_final_slack.rpt
report_hold_ends $::env(REPORTS_DIR)/6_final_hold.rpt
report_clock $::env(REPORTS_DIR)/6_final_clock.rpt
bus_budgets
bus_report $::env(REPORTS_DIR)/6_final_bus.rpt [dict get $::partition_insertion slow]
