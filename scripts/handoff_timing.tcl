# the top of a hand-off set timed on the set's own files alone
# The top's netlist, SPEF and SDC of one mode and corner are read with the partition's shipped
# timing view of that corner, as a chip team would read them, and every setup and hold
# check must be met.
source $::env(TECH_TCL)
source [file join [file dirname [info script]] .. flow handoff_procs.tcl]
set folder $::env(TIMING_HANDOFF)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set case "$folder $mode $corner"

proc fail {message} {
  puts "HANDOFF TIMING FAIL $::case: $message"
  exit 1
}

set partition_view [file join $folder drumfish_chan drumfish_chan_$corner.lib]
set top [file join $folder drumfish_top drumfish_top]
set sdc [expr {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne "" ? $::env(TIMING_SDC) : "${top}_${mode}_$corner.sdc"}]
foreach path [list $partition_view $top.v ${top}_$corner.spef $sdc] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

read_corner_netlist drumfish_top $top.v $corner [list $partition_view]
read_sdc $sdc
read_spef ${top}_$corner.spef

# worst slack, total negative slack and failing endpoints of each check
set figures {}
set failed {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no $check path is timed"
  }
  set worst [format %.1f [sta::time_sta_ui $worst]]
  set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set violators [sta::endpoint_violation_count $side]
  lappend figures "$check WNS $worst ps, TNS $total ps, $violators failing endpoints"
  if {$worst < 0} {
    with_output_to_variable path [list report_checks -path_delay $side -digits 1 -format end -group_path_count 5]
    puts $path
    lappend failed $check
  }
}
set summary [join $figures "; "]
if {[llength $failed] > 0} {
  fail "$summary"
}
puts "HANDOFF TIMING PASS $case: $summary"
