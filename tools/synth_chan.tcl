# gatesyn tools/synth_chan.tcl OUT_DIR SOURCES
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set sources [lrange $argv 1 end]
# the technology set-up and constraints come from the make include, as the release's by default
proc from_env {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
source [file join $root [from_env SYNTH_TECH_TCL build/tech/tech.tcl]]
source $root/tools/synth_common.tcl
file mkdir $out
set_thread_count 4

# libraries at the slow corner, LVT first
read_liberty -dont_use $tech(synth_dont_use) {*}$tech(slow_libs) $tech(sram_lib)
read_lef $tech(tech_lef) {*}$tech(cell_lefs) $tech(sram_lef)
flow_source $tech(set_rc)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# registers keep their RTL names and polarity, so the sign-off checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the RTL's own clock gates stay; enables without one get an ICGx1
set_clock_gating -cells $tech(clock_gate) -not_behind_gates

# design
read_rtl -top drumfish_chan {*}$sources
read_sdc -read_dir /opt/signoff [file join $root [from_env SYNTH_SDC constraints/chan_func.sdc]]
keep_reset_bypass

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 10 -format end > $out/worst_ends.rpt
report_checks -path_count 3 > $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
write_vt_report $out/vt.rpt $tech(slvt_share_limit)
