set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_top.rpt w]
set faults {}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

# setup slack at placement
# Slack is read at the slow corner with the SDC's derates and uncertainty, the clock
# latencies assumed before the tree, and the bus budgets, as the placement's repair and the
# later stages read it. Less the placement margin it stands against the signed-off slack
# in the margin record. The stock detailed placement step reads the platform's wire RC, so
# the technology set-up's is read again first.
source [file join [file dirname [info script]] bus.tcl]
bus_budgets
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set margin $::env(TOP_PLACE_SETUP_MARGIN)
puts $report [format "%-16s %10s %14s" group "slack (ps)" "less margin"]
set rclk_groups [lmap clock [get_clocks ch*_rclk*] {get_name $clock}]
foreach group [concat phy_clk pclk asynchronous {{path delay}} $rclk_groups] {
  set paths [find_timing_paths -path_delay max -corner slow -path_group $group \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$group in $rclk_groups && [info exists rclk_worst] && $slack >= $rclk_worst} {
    continue
  }
  if {$group in $rclk_groups} {
    set rclk_worst $slack
    set rclk_line [format "%-16s %10.1f %14.1f" $group $slack [expr {$slack - $margin}]]
    continue
  }
  puts $report [format "%-16s %10.1f %14.1f" [string map {" " _} $group] $slack [expr {$slack - $margin}]]
}
if {[info exists rclk_line]} {
  puts $report "$rclk_line  (worst of the lane clocks)"
}
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
puts $report [format "%-16s %10.1f %14s  (hold at the fast corner, %s to %s)" hold [get_property $hold slack] "" \
  [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 1
  report_checks -path_delay max -corner slow -through [get_pins u_chan3/bc_*] -digits 1
  report_checks -path_delay max -corner slow -to [get_clocks pclk] -digits 1
}
set file [open $::env(REPORTS_DIR)/3_place_top_paths.rpt w]
puts $file $paths
close $file
puts $report [format "%-16s %10.1f %14.1f  (%s to %s)" all [get_property $worst slack] \
  [expr {[get_property $worst slack] - $margin}] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]]]

# regions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drumfish_chan"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
  $partitions]
set core [$block getCoreArea]
set row_bottom [[lindex $partitions 0] getBBox]
set row_top [$row_bottom yMax]
set row_bottom [$row_bottom yMin]
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]

proc region_of {x y} {
  upvar row_bottom row_bottom row_top row_top hub_box hub_box
  if {$y < $row_bottom} {
    return south_strip
  }
  if {$y >= $row_top} {
    return north_strip
  }
  if {$x >= [$hub_box xMin] && $x < [$hub_box xMax]} {
    return hub
  }
  return channels
}

set row_area [dict create hub 0.0 channels 0.0 north_strip 0.0 south_strip 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [microns [$box dy]]
  set region [region_of [$box xMin] [$box yMin]]
  set width [microns [$box dx]]
  if {$region ne "channels" && $region ne "hub"} {
    dict set row_area $region [expr {[dict get $row_area $region] + $width * $height}]
    continue
  }
  set inside [expr {max(0, min([$box xMax], [$hub_box xMax]) - max([$box xMin], [$hub_box xMin]))}]
  dict set row_area hub [expr {[dict get $row_area hub] + [microns $inside] * $height}]
  dict set row_area channels [expr {[dict get $row_area channels] + ($width - [microns $inside]) * $height}]
}
set cell_area [dict create hub 0.0 channels 0.0 north_strip 0.0 south_strip 0.0]
set cell_count [dict create hub 0 channels 0 north_strip 0 south_strip 0]
set unplaced 0
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $region [expr {[dict get $cell_area $region] + [microns [$box dx]] * [microns [$box dy]]}]
  dict incr cell_count $region
}
puts $report ""
puts $report [format "%-12s %8s %12s %12s %8s" region cells "cells (um2)" "rows (um2)" util]
foreach region {hub channels north_strip south_strip} {
  puts $report [format "%-12s %8d %12.1f %12.1f %7.1f%%" $region [dict get $cell_count $region] \
    [dict get $cell_area $region] [dict get $row_area $region] \
    [expr {100.0 * [dict get $cell_area $region] / [dict get $row_area $region]}]]
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts $report [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set hub_members [llength [[$block findGroup hub] getInsts]]
puts $report [format "hub fence %.3f x %.3f um, %d cells in its group" [microns [$hub_box dx]] \
  [microns [$hub_box dy]] $hub_members]
if {[catch {check_placement} message]} {
  lappend faults "check_placement: $message"
}
if {$unplaced > 0} {
  lappend faults "$unplaced cells are not placed"
}
if {[llength $unpowered] > 0} {
  lappend faults "[llength $unpowered] cells have a supply pin on no net, such as [lindex $unpowered 0]"
}

# partitions
set die [$block getDieArea]
puts $report ""
foreach inst $partitions {
  set box [$inst getBBox]
  set legal [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER} \
    && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] \
    && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax] \
    && [$box xMin] % 432 == 0}]
  foreach other $partitions {
    if {$other ne $inst && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin]} {
      set legal 0
    }
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      set legal 0
    }
  }
  puts $report [format "%-8s %s at %.3f %.3f, %s, %s" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus] [expr {$legal ? "legal" : "ILLEGAL"}]]
  if {!$legal} {
    lappend faults "partition [$inst getName] is illegal or its supply pins are not on VDD and VSS"
  }
}

# supplies
# Every M9 strap stands under a bump of its own supply, at one of the column's offsets.
set m9_offsets $::env(TOP_M9_OFFSETS)
foreach net {VDD VSS} bump [list $::env(TOP_VDD_BUMP_X) $::env(TOP_VSS_BUMP_X)] {
  set off_bump 0
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        incr count
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set near 0
        foreach offset $m9_offsets {
          set value [expr {fmod($centre - $bump - $offset, $::env(TOP_BUMP_PITCH))}]
          if {abs($value) < 0.001 || abs(abs($value) - $::env(TOP_BUMP_PITCH)) < 0.001} {
            set near 1
          }
        }
        if {!$near} {
          incr off_bump
        }
      }
    }
  }
  puts $report "$net: $count M9 straps, $off_bump off the bump columns"
  if {$off_bump > 0 || $count == 0} {
    lappend faults "$net has M9 straps off its bump columns"
  }
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net: $message"
  }
}

# collect stages
# Each OR stage of the collect return stands in its fence, in the channel between the
# two partitions whose returns it joins.
puts $report ""
foreach group [$block getGroups] {
  if {![string match collect_* [$group getName]]} {
    continue
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set west ""
  set east ""
  foreach inst $partitions {
    if {[[$inst getBBox] xMax] <= [$fence xMin]} {
      set west [$inst getName]
    } elseif {$east eq "" && [[$inst getBBox] xMin] >= [$fence xMax]} {
      set east [$inst getName]
    }
  }
  set outside 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] \
      || [$box yMax] > [$fence yMax]} {
      incr outside
    }
  }
  puts $report [format "%-12s %3d cells at %.3f to %.3f um, %.3f to %.3f um, between %s and %s" [$group getName] \
    [llength [$group getInsts]] [microns [$fence xMin]] [microns [$fence xMax]] [microns [$fence yMin]] \
    [microns [$fence yMax]] $west $east]
  if {$outside > 0 || $west eq "" || $east eq "" || $row_top - [$fence yMax] > 0} {
    lappend faults "collect stage [$group getName] is not at the north end of a channel between two partitions"
  }
}

# spine band
# Each bus wire, followed through buffers and inverters, is counted over every point of
# a partition that its pins span, and the most at any point stands against the M6
# tracks of the band there. The wires of the collect return between its OR stages count
# as bus wires too.
set parent [dict create]
proc find {net} {
  upvar parent parent
  while {[dict exists $parent $net]} {
    set net [dict get $parent $net]
  }
  return $net
}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 2} {
    set a [find [lindex $nets 0]]
    set b [find [lindex $nets 1]]
    if {$a ne $b} {
      dict set parent $a $b
    }
  }
}
set bus {}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set root [find $net]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[dict exists $spans $root]} {
      lassign [dict get $spans $root] low high
      dict set spans $root [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spans $root [list $x $x]
    }
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster] \
      && [regexp {^(bc|cl)_} [[$iterm getMTerm] getName]]} {
      dict set bus $root 1
    }
    if {[string match u_collect_* [[$iterm getInst] getName]]} {
      dict set bus $root 1
    }
  }
}
set band_bottom ""
set band_height [expr {[microns [expr {$row_top - $row_bottom}]] / 3.0}]
foreach box [[[lindex $partitions 0] getMaster] getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set top [microns [$box yMax]]
    if {$band_bottom eq "" || $top > $band_bottom} {
      set band_bottom $top
    }
  }
}
if {$band_bottom ne ""} {
  set band_height [expr {[microns [expr {$row_top - $row_bottom}]] - $band_bottom}]
}
set tracks [expr {int($band_height / 0.064)}]
set usable [expr {int($tracks * (1 - $::env(TOP_GRT_M6_ADJUSTMENT)))}]
puts $report ""
puts $report [format "spine band %.2f um tall: %d M6 tracks, %d usable after the %.0f%% adjustment" \
  $band_height $tracks $usable [expr {100 * $::env(TOP_GRT_M6_ADJUSTMENT)}]]
puts $report [format "%-8s %10s %10s %8s" segment "bus wires" "usable" use]
foreach inst $partitions {
  set box [$inst getBBox]
  set most 0
  for {set x [expr {[microns [$box xMin]] + 0.25}]} {$x < [microns [$box xMax]]} {set x [expr {$x + 0.5}]} {
    set count 0
    foreach root [dict keys $bus] {
      lassign [dict get $spans $root] low high
      if {$low < $x && $x < $high} {
        incr count
      }
    }
    set most [expr {max($most, $count)}]
  }
  puts $report [format "%-8s %10d %10d %7.0f%%" [$inst getName] $most $usable [expr {100.0 * $most / $usable}]]
  if {$most > $usable} {
    lappend faults "the band over [$inst getName] needs $most wires against $usable usable tracks"
  }
}

# bus budgets
# Before the tree the budgets' use counts from the edge.
set worst [bus_report $::env(REPORTS_DIR)/3_place_bus.rpt 0]
set file [open $::env(REPORTS_DIR)/3_place_bus.rpt]
puts $report ""
puts -nonewline $report [read $file]
close $file
dict for {kind value} $worst {
  set budget [expr {$kind eq "bc" ? $::env(TOP_BUS_INPUT_BUDGET) : $::env(TOP_BUS_OUTPUT_BUDGET)}]
  if {$value > $budget} {
    lappend faults [format "the %s lines take %.1f ps of their %s ps budget" $kind $value $budget]
  }
}

close $report
foreach fault $faults {
  utl::warn FLW 981 $fault
}
if {[llength $faults] > 0} {
  utl::error FLW 982 "[llength $faults] placement faults, see 3_place_top.rpt"
}
