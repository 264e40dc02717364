# gatesyn tools/synth_top.tcl OUT_DIR PARTITION_VIEW|none SOURCES
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set partition_view [lindex $argv 1]
set sources [lrange $argv 2 end]
# the technology set-up and constraints come from the make include, as the release's by default
proc from_env {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
source [file join $root [from_env SYNTH_TECH_TCL build/tech/tech.tcl]]
source $root/tools/synth_common.tcl
file mkdir $out
set_thread_count 4

# libraries at the slow corner, LVT first; the partition by its slow view once it is hardened
set views [list $tech(sram_lib)]
if {$partition_view ne "none"} { lappend views $partition_view }
read_liberty -dont_use $tech(synth_dont_use) {*}$tech(slow_libs) {*}$views
read_lef $tech(tech_lef) {*}$tech(cell_lefs) $tech(sram_lef)
flow_source $tech(set_rc)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# registers keep their RTL names and polarity, so the sign-off checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the RTL's own clock gates stay; enables without one get an ICGx1
set_clock_gating -cells $tech(clock_gate) -not_behind_gates

# collect stages
# Each OR stage of the collect return stays a module of its own, and its cells are written
# under its instance name, so that the floorplan finds each stage and places it in its
# channel. Flattened freely, the six stages would merge into OR trees at the hub.
set_keep_hierarchy top_collect_or

# design; the partition's source only gives the ports of the black box
set partition_source [lsearch -all -inline -glob $sources */drumfish_chan.sv]
set top_sources [lsearch -all -inline -glob -not $sources */drumfish_chan.sv]
if {$partition_view eq "none"} {
    read_rtl -top drumfish_top -blackbox drumfish_chan -empty_blackboxes {*}$top_sources {*}$partition_source
} else {
    read_rtl -top drumfish_top {*}$top_sources
}
read_sdc -read_dir /opt/signoff [file join $root [from_env SYNTH_SDC constraints/top_func.sdc]]
keep_reset_bypass

synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/synth.v

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 10 -format end > $out/worst_ends.rpt
report_checks -path_count 3 > $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
write_vt_report $out/vt.rpt $tech(slvt_share_limit)
