source [file join [file dirname [info script]] bus.tcl]
source [file join [file dirname [info script]] reports.tcl]

# global route results
report_stage_slack $::env(REPORTS_DIR)/5_grt_slack.rpt
report_hold_ends $::env(REPORTS_DIR)/5_grt_hold.rpt
report_clock $::env(REPORTS_DIR)/5_grt_clock.rpt
bus_report $::env(REPORTS_DIR)/5_grt_bus.rpt [dict get $::partition_insertion slow]

# spine band
# Every net with an M6 route in the band is counted at each gcell column over a partition,
# and the most at any column stands against the band's M6 tracks less the adjustment.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set partitions [bus_partitions]
set row [[lindex $partitions 0] getBBox]
set band_bottom ""
foreach box [[[lindex $partitions 0] getMaster] getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set top [expr {[$row yMin] + [$box yMax]}]
    if {$band_bottom eq "" || $top > $band_bottom} {
      set band_bottom $top
    }
  }
}
set tracks [expr {int(([$row yMax] - $band_bottom) / double([$m6 getPitch]))}]
set usable [expr {int($tracks * (1 - $::env(TOP_GRT_M6_ADJUSTMENT)))}]

set bus {}
foreach net [bus_nets] {
  dict set bus [$net getName] 1
}
set spans {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] ne $m6 || [$box yMax] <= $band_bottom || [$box yMin] >= [$row yMax]} {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax] [$net getName]]
  }
}
set report [open $::env(REPORTS_DIR)/5_grt_band.rpt w]
puts $report [format "band %.2f um tall: %d M6 tracks, %d usable after the %.0f%% adjustment" \
  [bus_microns [expr {[$row yMax] - $band_bottom}]] $tracks $usable [expr {100 * $::env(TOP_GRT_M6_ADJUSTMENT)}]]
puts $report [format "%-8s %10s %10s %10s %8s" segment "M6 nets" "bus nets" usable use]
set worst 0
foreach inst $partitions {
  set box [$inst getBBox]
  set most 0
  set most_bus 0
  for {set x [expr {[$box xMin] + 500}]} {$x < [$box xMax]} {incr x 1000} {
    set here {}
    foreach span $spans {
      lassign $span low high name
      if {$low <= $x && $x < $high} {
        dict set here $name 1
      }
    }
    set count [dict size $here]
    set count_bus 0
    foreach name [dict keys $here] {
      if {[dict exists $bus $name]} {
        incr count_bus
      }
    }
    set most [expr {max($most, $count)}]
    set most_bus [expr {max($most_bus, $count_bus)}]
  }
  set worst [expr {max($worst, $most)}]
  puts $report [format "%-8s %10d %10d %10d %7.0f%%" [$inst getName] $most $most_bus $usable \
    [expr {100.0 * $most / $usable}]]
}
close $report
if {$worst > $usable} {
  utl::warn FLW 995 "the band needs $worst M6 tracks where $usable are usable"
}
