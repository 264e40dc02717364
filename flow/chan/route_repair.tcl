source [file join [file dirname [info script]] reports.tcl]

# repair on the global routes
# SKIP_INCREMENTAL_REPAIR leaves the repair to this script, so that hold repair takes the
# same options as at the tree and its buffers are counted by kind.
set before [instance_names]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup -setup_margin $::env(CHAN_GLOBAL_ROUTE_SETUP_MARGIN)
set needy [report_hold_ends $::env(REPORTS_DIR)/5_grt_hold_before.rpt $::env(HOLD_SLACK_MARGIN)]
repair_timing_helper -hold {*}[env_var_or_empty CHAN_HOLD_REPAIR_ARGS]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion.rpt
check_placement -verbose

# results
estimate_parasitics -global_routing
report_stage_slack $::env(REPORTS_DIR)/5_grt_slack.rpt
report_hold_buffers $::env(REPORTS_DIR)/5_grt_hold_buffers.rpt $before $needy
report_hold_ends $::env(REPORTS_DIR)/5_grt_hold_after.rpt $::env(HOLD_SLACK_MARGIN)
report_clock_trees $::env(REPORTS_DIR)/5_grt_clock_trees.rpt

source [file join [file dirname [info script]] .. supplies.tcl]
