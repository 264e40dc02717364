source [file join [file dirname [info script]] reports.tcl]

# final results on the extracted parasitics
# The constraints are read once more, so that the port budgets count from the mean clock
# arrival on the extracted wires, as at sign-off.
source [file join [file dirname [info script]] port_budgets.tcl]
report_stage_slack $::env(REPORTS_DIR)/6_final_slack.rpt
report_hold_ends $::env(REPORTS_DIR)/6_final_hold.rpt 0
report_clock_trees $::env(REPORTS_DIR)/6_final_clock_trees.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_limits.rpt
report_design_area > $::env(REPORTS_DIR)/6_final_area.rpt
