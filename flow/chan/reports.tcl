# clock trees: latency and skew at each corner, derates included, and the largest slew at
# the registers' clock pins over both corners, in ps
proc report_clock_trees {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report "corner $corner"
    with_output_to_variable text [list report_clock_latency -corner $corner]
    puts $report $text
  }
  with_output_to_variable text report_clock_skew
  puts $report $text
  foreach clock {phy_clk rclk0 rclk1} {
    set slew 0.0
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    puts $report [format "%-8s largest clock pin slew %.1f" $clock $slew]
  }
  close $report
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# kind of a hold end: SRAM input, scan input, port path, crossing, clock gate or register
proc hold_kind {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set cell [get_cells -of_objects $end]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return sram
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan
  }
  if {[get_property $start is_port]} {
    return port
  }
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    return crossing
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return gate
  }
  return register
}

# hold ends within the margin, by kind and corner; returns the ends and their kinds
proc report_hold_ends {path margin} {
  set ends {}
  set report [open $path w]
  puts $report [format "%-6s %-9s %8s %10s %10s" corner kind failing "in margin" "worst (ps)"]
  foreach corner {slow fast} {
    set counts {}
    foreach timing_path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set kind [hold_kind $timing_path]
      set slack [get_property $timing_path slack]
      dict set ends [string map {\\ ""} [get_full_name [get_property $timing_path endpoint]]] $kind
      dict incr counts $kind,in
      if {$slack < 0} {
        dict incr counts $kind,failing
      }
      if {![dict exists $counts $kind,worst] || $slack < [dict get $counts $kind,worst]} {
        dict set counts $kind,worst $slack
      }
    }
    foreach kind {sram scan port crossing gate register} {
      if {![dict exists $counts $kind,in]} {
        continue
      }
      set failing [expr {[dict exists $counts $kind,failing] ? [dict get $counts $kind,failing] : 0}]
      puts $report [format "%-6s %-9s %8d %10d %10.1f" $corner $kind $failing [dict get $counts $kind,in] \
        [dict get $counts $kind,worst]]
    }
  }
  close $report
  return $ends
}

# cells added since the names in before, by master, and the buffers among them by the kind
# of end that they serve, through any buffers and inverters behind them. A buffer counts
# once, under the first of sram, port, scan, crossing, gate, register among the ends that
# were within the margin before; a buffer whose ends all met the margin on the estimate
# counts apart, by the kind of its worst end now.
proc report_hold_buffers {path before needy} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set masters {}
  set kinds {}
  set ahead {}
  dict for {name inst} $added {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    if {![string match BUF* $master]} {
      continue
    }
    set served {}
    set ends {}
    set front [list $inst]
    while {[llength $front] > 0} {
      set next {}
      foreach buffer $front {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set pin [string map {\\ ""} [$load getName]/[[$iterm getMTerm] getName]]
          if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            lappend next $load
          } elseif {[dict exists $needy $pin]} {
            dict set served [dict get $needy $pin] 1
          } else {
            lappend ends $pin
          }
        }
      }
      set front $next
    }
    set kind ""
    foreach candidate {sram port scan crossing gate register} {
      if {[dict exists $served $candidate]} {
        set kind $candidate
        break
      }
    }
    if {$kind ne ""} {
      dict incr kinds $kind
      continue
    }
    set worst ""
    foreach pin $ends {
      set timing_path [find_timing_paths -path_delay min -to [get_pins $pin]]
      if {[llength $timing_path] == 1 && ($worst eq "" || [get_property $timing_path slack] < [get_property $worst slack])} {
        set worst $timing_path
      }
    }
    dict incr ahead [expr {$worst eq "" ? "untimed" : [hold_kind $worst]}]
  }
  set report [open $path w]
  puts $report "added cells by master"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts $report [format "  %-24s %6d" $master $count]
  }
  puts $report [format "%-24s %10s %10s" "added buffers by end" "in need" "met before"]
  foreach kind {sram port scan crossing gate register untimed} {
    set need [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set met [expr {[dict exists $ahead $kind] ? [dict get $ahead $kind] : 0}]
    if {$need + $met > 0} {
      puts $report [format "  %-22s %10d %10d" $kind $need $met]
    }
  }
  close $report
}

# setup and hold slack at each corner, in ps
proc report_stage_slack {path} {
  set report [open $path w]
  puts $report [format "%-6s %10s %12s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set values {}
    foreach paths [list $setup $hold] kind {max min} {
      set worst ""
      foreach timing_path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
        set slack [get_property $timing_path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      foreach timing_path $paths {
        set total [expr {$total + [get_property $timing_path slack]}]
      }
      lappend values $worst $total
    }
    puts $report [format "%-6s %10.1f %12.1f %10.1f %10.1f" $corner {*}$values]
  }
  close $report
}
