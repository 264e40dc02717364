# openroad -exit -no_init scripts/path_groups.tcl
# The worst setup and hold path of each path group of one level, at one corner, from a DEF with
# or without its SPEF: the table that the speed grade's trial and closure read.
#   PATHS_LEVEL  chan or top
#   PATHS_DEF    the layout; PATHS_SPEF its parasitics, or none for placement estimates
#   PATHS_SDC    the level's functional constraints
#   PATHS_CORNER slow (default) or fast
#   PATHS_LIBS   extra Liberty files (the partition's views at the top), PATHS_LEFS their LEFs
#   PATHS_REPORT the table; each group's worst setup path in full follows it
set root [file normalize [file join [file dirname [info script]] ..]]
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
source $tech_dir/tech.tcl

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set level $::env(PATHS_LEVEL)
set corner [env_or PATHS_CORNER slow]

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef) [env_or PATHS_LEFS ""]] {
  read_lef $lef
}
foreach lib [concat $tech(${corner}_libs) $tech(sram_lib) [env_or PATHS_LIBS ""]] {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
# with parasitics the tree is built, and the port budgets count from its mean arrival
set routed [expr {[env_or PATHS_SPEF ""] ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(PATHS_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
source $tech(set_rc)
if {[env_or PATHS_SPEF ""] ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

set macros [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
set registers [all_registers]
if {$level eq "chan"} {
  set groups [list \
    "reg to reg"        [list -from $registers -to $registers] \
    "SRAM out"          [list -from $macros] \
    "SRAM in"           [list -to $macros] \
    "bus in bc_*"       [list -from [get_ports bc_*]] \
    "bus out cl_*"      [list -to [get_ports cl_*]] \
    "dfi in"            [list -from [get_ports -filter "direction == input" dfi_*]] \
    "dfi out"           [list -to [get_ports -filter "direction == output" dfi_*]] \
    "slice in rx*"      [list -from [get_ports rx*]] \
    "slice out"         [list -to [get_ports {tx* ca_* dly_*}]] \
    "crossing to phy"   [list -from [get_clocks {rclk0 rclk1}] -to [get_clocks phy_clk]] \
    "crossing to rclk"  [list -from [get_clocks phy_clk] -to [get_clocks {rclk0 rclk1}]]]
} else {
  set chans [get_cells -quiet -filter "ref_name == drumfish_chan" *]
  set groups [list \
    "reg to reg"        [list -from $registers -to $registers] \
    "hub to bc pins"    [list -to [get_pins -of_objects $chans -filter "direction == input" -quiet] -through [get_pins -quiet */bc_*]] \
    "cl pins to hub"    [list -from $chans -to $registers] \
    "dfi in"            [list -from [get_ports -filter "direction == input" ch*_dfi_*]] \
    "dfi out"           [list -to [get_ports -filter "direction == output" ch*_dfi_*]] \
    "slice in rx*"      [list -from [get_ports ch*_rx*]] \
    "slice out"         [list -to [get_ports {ch*_tx* ch*_ca_* ch*_dly_*}]] \
    "apb"               [list -from [get_clocks pclk] -to [get_clocks pclk]] \
    "crossing"          [list -from [get_clocks pclk] -to [get_clocks phy_clk]]]
}

set table [open $::env(PATHS_REPORT) w]
puts $table [format "%-18s %10s %10s  %s" group "setup ps" "hold ps" "worst setup path"]
set worst_paths {}
foreach {name arguments} $groups {
  set slacks {}
  set through ""
  foreach delay {max min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend slacks "none"
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format "%.1f" [get_property $path slack]]
    if {$delay eq "max"} {
      set through "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      lappend worst_paths $name $arguments
    }
  }
  puts $table [format "%-18s %10s %10s  %s" $name {*}$slacks $through]
}
close $table
foreach {name arguments} $worst_paths {
  set channel [open $::env(PATHS_REPORT) a]
  puts $channel "\n== $name"
  close $channel
  report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 -group_path_count 1 >> $::env(PATHS_REPORT)
}
puts "paths: [llength [dict keys $groups]] groups written to $::env(PATHS_REPORT)"
