# setup slack at placement
# Slack is read at the slow corner with the SDC's derates and uncertainty and ideal clocks.
# Less the placement margin it stands against the signed-off slack in the margin record.
set margin $::env(CHAN_PLACE_SETUP_MARGIN)
set report [open $::env(REPORTS_DIR)/3_place_slack.rpt w]
puts $report [format "%-10s %10s %14s" group "slack (ps)" "less margin"]
foreach group {phy_clk rclk0 rclk1} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group $group \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 931 "no setup path in group $group"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-10s %10.1f %14.1f" $group $slack [expr {$slack - $margin}]]
}
close $report
