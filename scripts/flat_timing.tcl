# flat timing of the top with its eight partitions, one corner and one mode a session
# Run by sta. Every partition instance gets the partition's netlist and SPEF, so clock
# arrivals and paths are those of the built trees on both levels together.
source $::env(TECH_TCL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 100.0}]
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 595.0}]
set failures {}

# libraries of the corner
set libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $corner]
foreach library [concat $tech($libraries) [list $tech(sram_lib)]] {
  read_liberty $library
}

# both levels
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design drumfish_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == drumfish_chan" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "FLAT FAIL found [llength $partitions] partition instances, expected 8"
  exit 1
}

# The SDC's port budgets count from the mean clock arrival, which needs the wires and the
# propagated clocks, so the SDC is read again once both are in.
proc read_wires {partitions} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHAN_SPEF)
  }
}
foreach pass {first second} {
  foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  if {$pass eq "first"} {
    read_wires $partitions
  }
}

# every driver with a load must carry wires
# Drivers with no load, such as a full adder's unused carry or an unread input port, are listed
# as unannotated and skipped here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FLAT FAIL the parasitic annotation report has no count"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT FAIL unreadable line of the parasitic annotation report: $line"
    exit 1
  }
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
puts "flat: $corner $mode, [llength $partitions] partitions, drivers without parasitics [llength $missing]"
if {[llength $missing] > 0} {
  puts [join [lrange $missing 0 20] "\n"]
  lappend failures "parasitics missing on [llength $missing] loaded drivers"
}

# clock arrivals
# A register's arrival is midway between its early and late arrival, for skew and insertion.
# Clock gates and the scan lock-up latches are no sinks of the tree, and the SRAMs are
# listed on their own.
proc arrivals {clock} {
  set sinks {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {[string match DLL* $master] || [string match DHL* $master]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # a pin that the mode's case analysis leaves without a clock has no finite arrival
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set entry [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
    if {[string match fakeram* $master]} {
      lappend macros $entry
    } else {
      lappend sinks $entry
    }
  }
  return [list $sinks $macros]
}

proc spread {entries} {
  set middles [lsort -real -index 1 $entries]
  set first [lindex $middles 0]
  set last [lindex $middles end]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return [list [llength $entries] [expr {$total / [llength $entries]}] $first $last]
}

foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  lassign [arrivals $clock] sinks macros
  if {[llength $sinks] == 0} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  lassign [spread $sinks] count mean first last
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set insertion [lindex $last 1]
  puts [format "flat: clock %s registers %d mean %.1f earliest %.1f (%s) latest %.1f (%s) skew %.1f insertion %.1f (%s)" \
    $clock $count $mean [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0] $skew $insertion [lindex $last 0]]
  set own {}
  foreach entry $sinks {
    if {![regexp {^u_chan\d/} [lindex $entry 0]]} {
      lappend own $entry
    }
  }
  if {[llength $own] > 0 && [llength $own] < [llength $sinks]} {
    lassign [spread $own] count mean first last
    puts [format "flat: clock %s top registers %d mean %.1f earliest %.1f latest %.1f" $clock $count $mean [lindex $first 1] [lindex $last 1]]
  }
  if {[llength $macros] > 0} {
    lassign [spread $macros] count mean first last
    puts [format "flat: clock %s SRAMs %d mean %.1f earliest %.1f latest %.1f" $clock $count $mean [lindex $first 1] [lindex $last 1]]
  }

  # skew and insertion limits hold at the slow corner in the functional mode
  if {$corner ne "slow" || $mode ne "func"} {
    continue
  }
  if {$clock eq "phy_clk" && $skew > $skew_limit} {
    lappend failures [format "phy_clk skew %.1f ps over %.1f ps" $skew $skew_limit]
  }
  if {($clock eq "phy_clk" || [string match ch*_rclk* $clock]) && $insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.1f ps" $clock $insertion $insertion_limit]
  }
}

# read FIFO crossing lag
# The partition's crossing bound allows the rclk tree to reach the FIFO entries this much
# later than the phy_clk tree reaches the registers behind them, each counted from the
# partition's own clock pin. The earliest phy_clk register of the partition stands in for
# the read registers.
set lag_allowance [expr {[info exists ::env(FLAT_LAG_ALLOWANCE)] ? $::env(FLAT_LAG_ALLOWANCE) : 20.0}]

proc root_arrival {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      return $late
    }
  }
  return ""
}

if {$mode eq "func"} {
  lassign [arrivals phy_clk] phy_sinks -
  set worst_lag ""
  foreach partition $partitions {
    set phy_root [root_arrival $partition/phy_clk]
    set phy_own [lsearch -all -inline -glob -index 0 $phy_sinks $partition/*]
    if {$phy_root eq "" || [llength $phy_own] == 0} {
      lappend failures "no phy_clk arrival in $partition"
      continue
    }
    lassign [spread $phy_own] - - phy_first -
    set phy_insertion [expr {[lindex $phy_first 1] - $phy_root}]
    set channel [string range $partition end end]
    foreach lane {0 1} {
      set rclk_root [root_arrival $partition/rclk$lane]
      lassign [arrivals ch${channel}_rclk$lane] rclk_sinks -
      if {$rclk_root eq "" || [llength $rclk_sinks] == 0} {
        lappend failures "no rclk$lane arrival in $partition"
        continue
      }
      lassign [spread $rclk_sinks] - - - rclk_last
      set rclk_insertion [expr {[lindex $rclk_last 1] - $rclk_root}]
      set lag [expr {$rclk_insertion - $phy_insertion}]
      if {$worst_lag eq "" || $lag > [lindex $worst_lag 0]} {
        set worst_lag [list $lag $partition $lane $rclk_insertion $phy_insertion]
      }
    }
  }
  if {$worst_lag ne ""} {
    lassign $worst_lag lag partition lane rclk_insertion phy_insertion
    puts [format "flat: crossing lag %.1f ps (%s rclk%d latest %.1f ps, phy_clk earliest %.1f ps from the partition pins), allowance %.1f ps" \
      $lag $partition $lane $rclk_insertion $phy_insertion $lag_allowance]
    if {$lag > $lag_allowance} {
      lappend failures [format "crossing lag %.1f ps over the allowance of %.1f ps" $lag $lag_allowance]
    }
  }
}

# timing
# setup counts at the slow and typical corners, hold at the fast corner
foreach {check kind} {max setup min hold} {
  set slack [worst_slack -$check]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "flat: no constrained $kind path"
    lappend failures "no constrained $kind path"
    continue
  }
  puts [format "flat: worst %s slack %.1f ps" $kind $slack]
  report_checks -path_delay $check -group_path_count 3 -format end
  if {$slack < 0 && (($check eq "max" && $corner ne "fast") || ($check eq "min" && $corner eq "fast"))} {
    lappend failures [format "%s slack %.1f ps" $kind $slack]
    report_checks -path_delay $check -fields {slew cap} -digits 1
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FLAT FAIL $failure"
  }
  exit 1
}
puts "FLAT PASS $corner $mode"
