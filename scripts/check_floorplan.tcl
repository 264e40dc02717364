# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DEF set to the placed
# DEF and CHECK_CONFIG to the flow settings of the partition: one file, or a release's file and
# a grade's after it, whose settings then stand
set root [file normalize [file join [file dirname [info script]] ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# flow settings
# Values that name the technology set-up, such as $(TECH_PARTITION_MAX_LAYER), are
# looked up in its make include.
proc read_make {path} {
  set values {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $channel
  return $values
}

set tech_make [read_make $tech_dir/tech.mk]
set settings [dict create]
foreach path $::env(CHECK_CONFIG) {
  set settings [dict merge $settings [read_make $path]]
}
proc setting {name} {
  global settings tech_make
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    return ""
  }
  set value [dict get $settings $name]
  while {[regexp {\$\((TECH_[A-Z0-9_]+)\)} $value -> reference]} {
    if {![dict exists $tech_make $reference]} {
      fail "flow setting $name names $reference, which the technology set-up lacks"
      return ""
    }
    set value [string map [list "\$($reference)" [dict get $tech_make $reference]] $value]
  }
  return $value
}

# design
source $tech_dir/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set band_bottom [expr {$die_height * 2.0 / 3.0}]

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# outline
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.6) <= 0.1} {
  pass [format "outline %.2f x %.2f um, %.2f:1, long side east-west" $core_width $core_height $ratio]
} else {
  fail [format "outline %.2f x %.2f um is %.2f:1, not 2.6:1 east-west" $core_width $core_height $ratio]
}

# utilization
# The start figure counts the cells of the scan netlist and the macros; taps and the
# buffers that placement adds (named input, output, rebuffer and the like) come later.
set added {^(input|output|rebuffer|split|wire|max_cap|max_length|load_slew|hold|place|clkbuf|fanout)[0-9]+$}
set start_area 0.0
set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set start_area [expr {$start_area + [area_of $inst]}]
    set placed_area [expr {$placed_area + [area_of $inst]}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  lappend cells $inst
  set placed_area [expr {$placed_area + [area_of $inst]}]
  if {![regexp $added [$inst getName]]} {
    set start_area [expr {$start_area + [area_of $inst]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set start [expr {100.0 * $start_area / $core_area}]
set placed [expr {100.0 * $placed_area / $core_area}]
set target [setting CORE_UTILIZATION]
if {$target ne 52} {
  fail "flow setting CORE_UTILIZATION is $target, not 52"
}
# A speed grade in the same outline states its own starting figure and a ceiling.
set stated 52.0
set ceiling ""
if {[dict exists $settings CHAN_START_UTILIZATION]} {
  set stated [setting CHAN_START_UTILIZATION]
  set ceiling [setting CHAN_START_UTILIZATION_MAX]
}
if {abs($start - $stated) > 2.0} {
  fail [format "utilization at start %.1f%%, not within 2 points of %s%%" $start $stated]
} elseif {$ceiling ne "" && $start > $ceiling} {
  fail [format "utilization at start %.1f%%, above the grade's %s%%" $start $ceiling]
} else {
  pass [format "utilization at start %.1f%%, after placement %.1f%%, %d cells" $start $placed [llength $cells]]
}

# SRAM macros
# Each lane's pair stands at its outer end: the outer macro mirrored about Y (FN) and
# flush with the core edge, the inner one unrotated (N), pin edges about 22 um apart.
set srams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    fail "macro [$inst getName] is no fakeram_256x64"
    continue
  }
  foreach name {pat0 err0 err1 pat1} {
    if {[string match *u_$name* [$inst getName]]} {
      dict set srams $name $inst
    }
  }
}
if {[llength $macros] != 4 || [dict size $srams] != 4} {
  fail "[llength $macros] macros, [dict size $srams] of them found as u_pat0, u_err0, u_err1, u_pat1"
} else {
  set band_top [expr {$core_bottom + [setting CHAN_SOUTH_BAND]}]
  foreach name {pat0 err0 err1 pat1} orient {MY R0 MY R0} {
    set inst [dict get $srams $name]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] ne $orient} {
      fail "$name is placed [$inst getOrient], not $orient"
    }
    if {$y1 < $band_top - 0.3} {
      fail [format "$name starts at y %.2f, inside the south band below %.2f" $y1 $band_top]
    }
    dict set boxes $name [list $x1 $y1 $x2 $y2]
  }
  lassign [dict get $boxes pat0] p0x1 - p0x2
  lassign [dict get $boxes err0] e0x1 - e0x2
  lassign [dict get $boxes err1] e1x1 - e1x2
  lassign [dict get $boxes pat1] p1x1 - p1x2
  set channel0 [expr {$e0x1 - $p0x2}]
  set channel1 [expr {$p1x1 - $e1x2}]
  if {abs($p0x1 - $core_left) > 0.06 || abs($p1x2 - $core_right) > 0.06} {
    fail "the pattern SRAMs are not flush with the west and east core edges"
  } elseif {abs($channel0 - 22.0) > 1.0 || abs($channel1 - 22.0) > 1.0} {
    fail [format "SRAM channels are %.2f and %.2f um, not about 22 um" $channel0 $channel1]
  } else {
    pass [format "SRAMs at the lane ends, channels %.2f and %.2f um" $channel0 $channel1]
  }
}

# halos
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x1 [expr {$x1 - $halo_x + 0.001}]
  set x2 [expr {$x2 + $halo_x - 0.001}]
  set y1 [expr {$y1 - $halo_y + 0.001}]
  set y2 [expr {$y2 + $halo_y - 0.001}]
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
    if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the macro halos ($halo_x by $halo_y um)"
} else {
  fail "$intruders cells within the macro halos"
}

# utilization by region
# The SRAM channel holds the SRAM-side registers, their hold buffers, compare and error
# accumulation, and must stay under 65% after placement.
proc region_use {x1 y1 x2 y2} {
  global block dbu cells
  set rows 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    set w [expr {min($x2, $rx2) - max($x1, $rx1)}]
    set h [expr {min($y2, $ry2) - max($y1, $ry1)}]
    if {$w > 0 && $h > 0} {
      set rows [expr {$rows + $w * $h}]
    }
  }
  set used 0.0
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cx1 cy1 cx2 cy2
    set w [expr {min($x2, $cx2) - max($x1, $cx1)}]
    set h [expr {min($y2, $cy2) - max($y1, $cy1)}]
    if {$w > 0 && $h > 0} {
      set used [expr {$used + $w * $h}]
    }
  }
  return [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
}

if {[dict size $srams] == 4} {
  lassign [dict get $boxes pat0] - y1 p0x2 y2
  lassign [dict get $boxes err0] e0x1
  lassign [dict get $boxes err1] - - e1x2
  lassign [dict get $boxes pat1] p1x1
  foreach lane {0 1} x1 [list $p0x2 $e1x2] x2 [list $e0x1 $p1x1] {
    set use [region_use $x1 $y1 $x2 $y2]
    if {$use < 65.0} {
      pass [format "SRAM channel of lane %d at %.1f%%" $lane $use]
    } else {
      fail [format "SRAM channel of lane %d at %.1f%%, not under 65%%" $lane $use]
    }
  }
  puts [format "info south band at %.1f%%, centre at %.1f%%, north third at %.1f%%" \
    [region_use $core_left $core_bottom $core_right [expr {$core_bottom + [setting CHAN_SOUTH_BAND]}]] \
    [region_use $e0x1 $y1 $e1x2 $y2] [region_use $core_left $band_bottom $core_right $core_top]]
}

# pins
# South pins carry the slices' signals in slice order (lane 0, CA, lane 1); the DFI, the
# bus, clock, reset and scan stand on the north edge.
set south_prefixes {rx0_ tx0_ dly_rd0 dly_wr0 dly_dqs0 rclk0 ca_ dly_ca dly_upd rx1_ tx1_ dly_rd1 dly_wr1 dly_dqs1 rclk1}
set wrong_side {}
set groups {lane0 {} ca {} lane1 {}}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  dict set pin_layers [[$box getTechLayer] getName] 1
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set south 0
  foreach prefix $south_prefixes {
    if {[string match $prefix* $name]} {
      set south 1
    }
  }
  set side [expr {$y < $die_height / 2.0 ? "south" : "north"}]
  if {($south && $side ne "south") || (!$south && $side ne "north")} {
    lappend wrong_side "$name ($side)"
  }
  if {[regexp {^(rx0_|tx0_|dly_rd0|dly_wr0|dly_dqs0|rclk0)} $name]} {
    dict lappend groups lane0 $x
  } elseif {[regexp {^(ca_|dly_ca|dly_upd)} $name]} {
    dict lappend groups ca $x
  } elseif {[regexp {^(rx1_|tx1_|dly_rd1|dly_wr1|dly_dqs1|rclk1)} $name]} {
    dict lappend groups lane1 $x
  }
}
if {[llength $wrong_side] == 0} {
  pass "every port on its edge, pin layers [lsort [dict keys $pin_layers]]"
} else {
  fail "[llength $wrong_side] ports on the wrong edge, such as [lrange $wrong_side 0 4]"
}
foreach layer [dict keys $pin_layers] {
  if {$layer ni {M4 M5}} {
    fail "pins on $layer, not on M4 or M5"
  }
}
set lane0_east [tcl::mathfunc::max {*}[dict get $groups lane0]]
set ca_west [tcl::mathfunc::min {*}[dict get $groups ca]]
set ca_east [tcl::mathfunc::max {*}[dict get $groups ca]]
set lane1_west [tcl::mathfunc::min {*}[dict get $groups lane1]]
if {$lane0_east < $ca_west && $ca_east < $lane1_west} {
  pass "south pins in slice order: lane 0, CA, lane 1"
} else {
  fail "south pins are not in slice order lane 0, CA, lane 1"
}

# routing layers
# Nothing of the partition may lie on M6 in the north third, and no layer above M6 is used.
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set allowed [lrange $layer_names 0 [lsearch $layer_names M6]]
if {$low in $allowed && $high in $allowed} {
  pass "routing layers $low to $high, within M1 to M6"
} else {
  fail "routing layers $low to $high reach beyond M1 to M6"
}
set in_band 0
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $allowed} {
        incr above
      }
      if {$layer eq "M6" && [$wire yMax] / $dbu > $band_bottom} {
        incr in_band
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed} {
        incr above
      }
      if {$layer eq "M6" && [$shape yMax] / $dbu > $band_bottom} {
        incr in_band
      }
    }
  }
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] / $dbu <= $band_bottom + 0.01 \
      && [$box yMax] >= [$die yMax] && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    set blocked 1
  }
}
if {$in_band == 0 && $above == 0 && $blocked} {
  pass [format "north third (above y %.2f) free of partition M6 and held by an M6 blockage" $band_bottom]
} else {
  fail "$in_band M6 shapes in the north third, $above shapes above M6, band blockage [expr {$blocked ? "present" : "missing"}]"
}

# scan chains
# Each chain is traced from scan_in to scan_out through SI pins, the lock-up latch's D
# and any buffers or inverters that repair put on the way.
proc next_hop {net} {
  set queue [list [list $net 0]]
  set port ""
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && $port eq ""} {
        set port [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return [list $inst $inverted]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $port
}

set scan_total 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set latches {}
  set inversions 0
  set previous ""
  set problem ""
  while {1} {
    set hop [next_hop $net]
    if {$hop eq ""} {
      set problem "breaks after [llength $latches] latches and $flops flops"
      break
    }
    lassign $hop object inverted
    incr inversions $inverted
    if {[string match *dbBTerm $object]} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$object getName]"
      }
      if {[string match *stage1* $previous]} {
        set problem "ends on synchronizer stage $previous"
      }
      break
    }
    set name [$object getName]
    if {[string match *stage1* $previous] && $name ne [string map {stage1 stage2} $previous]} {
      set problem "synchronizer stage $previous feeds $name"
      break
    }
    if {[string match DLL* [[$object getMaster] getName]]} {
      lappend latches $name
      set net [[$object findITerm Q] getNet]
    } else {
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    set previous $name
    if {$flops > $scan_total} {
      set problem "loops"
      break
    }
  }
  set want_latches [expr {$chain < 2 ? 1 : 0}]
  if {$problem ne ""} {
    fail "scan chain $chain $problem"
  } elseif {[llength $latches] != $want_latches} {
    fail "scan chain $chain has [llength $latches] lock-up latches, not $want_latches"
  } else {
    pass [format "scan chain %d: %d flops, %d lock-up latch, %s" $chain $flops [llength $latches] \
      [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  }
  incr stitched $flops
}
if {$stitched == $scan_total} {
  pass "every one of $scan_total scan flops is in a chain"
} else {
  fail "$stitched of $scan_total scan flops are in the four chains"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
