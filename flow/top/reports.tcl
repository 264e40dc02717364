# reports of the top's layout stages

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# phy_clk at a pin, midway between early and late, as the port budgets count it
proc clock_at {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(phy_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 992 "no phy_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# the partition's own phy_clk arrival at its registers at each corner, mean and latest,
# from the figures written beside its timing view
proc read_partition_insertion {} {
  set ::partition_insertion {}
  set ::partition_latest {}
  foreach scene [scene_names] {
    set variable [string toupper $scene]_LIB_FILES
    set view [lsearch -inline [split $::env($variable)] *drumfish_chan*]
    set path [file rootname $view].clocks
    if {![file exists $path]} {
      utl::error FLW 993 "the partition view $view has no clock figures beside it"
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line clock registers mean earliest latest
      if {$clock eq "phy_clk"} {
        dict set ::partition_insertion $scene $mean
        dict set ::partition_latest $scene $latest
      }
    }
    close $file
    if {![dict exists $::partition_insertion $scene]} {
      utl::error FLW 993 "$path gives no phy_clk arrival"
    }
  }
}

# phy_clk latencies: the hub's registers, and each partition's registers taken at the
# clock at its pin plus its own insertion
proc clock_figures {scene} {
  set partitions {}
  foreach inst [bus_partitions] {
    dict set partitions [$inst getName] [expr {[clock_at [$inst getName]/phy_clk $scene] + \
      [dict get $::partition_insertion $scene]}]
  }
  set hub {}
  foreach pin [all_registers -rise_clock phy_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend hub [clock_at [get_full_name $pin] $scene]
  }
  return [list $partitions $hub]
}

proc report_clock {path} {
  set report [open $path w]
  foreach scene [scene_names] {
    lassign [clock_figures $scene] partitions hub
    set hub_mean [expr {[tcl::mathop::+ {*}$hub] / [llength $hub]}]
    set pins [dict values $partitions]
    set all [concat $pins $hub]
    set spread [expr {[dict get $::partition_latest $scene] - [dict get $::partition_insertion $scene]}]
    puts $report [format "corner %s, partition registers at %.1f ps mean and %.1f ps latest after its pin" \
      $scene [dict get $::partition_insertion $scene] [dict get $::partition_latest $scene]]
    puts $report [format "%-10s %10s" partition "latency"]
    dict for {name latency} $partitions {
      puts $report [format "%-10s %10.1f" $name $latency]
    }
    puts $report [format "hub registers: %d, latency %.1f to %.1f, mean %.1f" [llength $hub] \
      [tcl::mathfunc::min {*}$hub] [tcl::mathfunc::max {*}$hub] $hub_mean]
    puts $report [format "trunk skew between partitions %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    puts $report [format "hub mean less partition mean %.1f ps" \
      [expr {$hub_mean - [tcl::mathop::+ {*}$pins] / [llength $pins]}]]
    puts $report [format "latest insertion %.1f ps (hub %.1f, partition registers %.1f), spread of hub registers and partition means %.1f ps" \
      [expr {max([tcl::mathfunc::max {*}$hub], [tcl::mathfunc::max {*}$pins] + $spread)}] [tcl::mathfunc::max {*}$hub] \
      [expr {[tcl::mathfunc::max {*}$pins] + $spread}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $report ""
  }
  close $report
}

# setup and hold at each corner, in ps
proc report_stage_slack {path} {
  set report [open $path w]
  puts $report [format "%-6s %10s %12s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [scene_names] {
    set values {}
    foreach kind {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $kind -corner $scene -sort_by_slack] 0] slack]
      set total 0.0
      foreach timing_path [find_timing_paths -path_delay $kind -corner $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $timing_path slack]}]
      }
      lappend values $worst $total
    }
    puts $report [format "%-6s %10.1f %12.1f %10.1f %10.1f" $scene {*}$values]
  }
  puts $report ""
  puts $report [format "%-16s %10s" group "setup (ps)"]
  foreach group {phy_clk pclk asynchronous {path delay}} {
    set paths [find_timing_paths -path_delay max -corner slow -path_group [list $group] -group_path_count 1]
    if {[llength $paths] > 0} {
      puts $report [format "%-16s %10.1f  (%s)" [string map {" " _} $group] [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts $report [format "cells %d, cell area %.1f um2" $cells $area]
  close $report
}

# hold ends within the margin, by corner and by the kind of start or end
proc hold_kind {timing_path} {
  set start [get_property $timing_path startpoint]
  set end [get_property $timing_path endpoint]
  if {[get_property $start is_port]} {
    regexp {^(ch\d+_)?([a-z]+)} [get_full_name $start] -> - prefix
    return "port $prefix"
  }
  if {[get_property [get_cells -of_objects $end] is_macro]} {
    return "partition input"
  }
  if {[get_property [get_cells -of_objects $start] is_macro]} {
    return "partition output"
  }
  if {[get_name [get_property $timing_path startpoint_clock]] ne [get_name [get_property $timing_path endpoint_clock]]} {
    return crossing
  }
  return register
}

proc report_hold_ends {path} {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set report [open $path w]
  puts $report [format "%-6s %-18s %8s %10s %10s" corner kind failing "in margin" "worst (ps)"]
  foreach scene [scene_names] {
    set counts {}
    foreach timing_path [find_timing_paths -path_delay min -corner $scene -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set kind [hold_kind $timing_path]
      set slack [get_property $timing_path slack]
      dict incr counts $kind,in
      if {$slack < 0} {
        dict incr counts $kind,failing
      }
      if {![dict exists $counts $kind,worst] || $slack < [dict get $counts $kind,worst]} {
        dict set counts $kind,worst $slack
      }
    }
    foreach key [lsort [dict keys $counts *,in]] {
      set kind [string range $key 0 end-3]
      set failing [expr {[dict exists $counts $kind,failing] ? [dict get $counts $kind,failing] : 0}]
      puts $report [format "%-6s %-18s %8d %10d %10.1f" $scene $kind $failing [dict get $counts $kind,in] \
        [dict get $counts $kind,worst]]
    }
  }
  close $report
}
