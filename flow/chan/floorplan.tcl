set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Plain flops are counted at their scan twin's size, because the swap follows the floorplan.
proc cell_area {inst} {
  upvar dbu dbu
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# cell area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
}

# outline
# The core froze with the RTL at the size that CORE_UTILIZATION and CORE_ASPECT_RATIO gave the
# frozen netlist, so that later changes to the flow's estimates leave the outline, the
# partition's abstract and the top's floorplan as they are.
set core_width [snap $::env(CHAN_CORE_WIDTH) $site_width]
set core_height [snap $::env(CHAN_CORE_HEIGHT) $row_height]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# SRAM groups at the lane ends
# Pins of the macro lie on its west edge in R0, so the outer macro of each lane is
# mirrored and the two pin edges face each other across the channel.
set sram_cells [get_cells -hier -filter "ref_name == fakeram_256x64" *]
set sram_width 16.72
set sram_y [expr {$margin + [snap $::env(CHAN_SOUTH_BAND) $row_height]}]
set channel $::env(CHAN_SRAM_CHANNEL)
set core_left $margin
set core_right [expr {$margin + $core_width}]

set pat0 [get_cells -hier -filter "ref_name == fakeram_256x64" *u_pat0*]
set err0 [get_cells -hier -filter "ref_name == fakeram_256x64" *u_err0*]
set err1 [get_cells -hier -filter "ref_name == fakeram_256x64" *u_err1*]
set pat1 [get_cells -hier -filter "ref_name == fakeram_256x64" *u_pat1*]
foreach sram [list $pat0 $err0 $err1 $pat1] {
  if {[llength $sram] != 1} {
    utl::error FLW 901 "expected one SRAM per query, found [llength $sram]"
  }
}
if {[llength $sram_cells] != 4} {
  utl::error FLW 902 "expected 4 SRAMs, found [llength $sram_cells]"
}

place_macro -macro_name [get_full_name $pat0] -orientation MY \
  -location [list $core_left $sram_y]
place_macro -macro_name [get_full_name $err0] -orientation R0 \
  -location [list [snap [expr {$core_left + $sram_width + $channel}] $site_width] $sram_y]
place_macro -macro_name [get_full_name $err1] -orientation MY \
  -location [list [snap [expr {$core_right - 2 * $sram_width - $channel}] $site_width] $sram_y]
place_macro -macro_name [get_full_name $pat1] -orientation R0 \
  -location [list [expr {$core_right - $sram_width}] $sram_y]

# spine band
# The top routes its DFI and sequencer spine on M6 over the north third, so the
# partition leaves that layer empty there.
set band_bottom [expr {round($die_height * 2.0 / 3.0 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  0 $band_bottom [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# pins
source [file join [file dirname [info script]] pins.tcl]

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      lappend insts [sta::sta_to_db_inst $cell]
    }
  }
  return $insts
}

proc make_region {name insts box} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells" $name [llength $insts]]
}

proc pin_span {ports} {
  upvar block block dbu dbu
  set xs {}
  foreach port [get_ports $ports] {
    set bbox [[$block findBTerm [get_full_name $port]] getBBox]
    lappend xs [expr {[$bbox xCenter] / double($dbu)}]
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# south band
# The capture FIFOs and the output registers of each slice group stand along the south
# edge under that group's pins. Members alone may use a region, so each region is only
# as tall as its registers need at the placement density. Exclusive regions that overlap
# or leave the site grid fail the placement check, so neighbouring regions meet on a
# site halfway between their groups' end pins.
set names {lane0 ca lane1}
foreach name $names \
  ports {{rx0_* tx0_* dly_rd0* dly_wr0* dly_dqs0* rclk0} {ca_* dly_ca* dly_upd*} {rx1_* tx1_* dly_rd1* dly_wr1* dly_dqs1* rclk1}} \
  clock {rclk0 {} rclk1} {
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set cells [get_fanin -to $outputs -startpoints_only -only_cells]
  if {$clock ne ""} {
    lappend cells {*}[all_registers -clock $clock -edge_triggered]
  }
  set insts {}
  set area 0.0
  foreach inst [lsort -unique [db_insts $cells]] {
    if {[string match *DFF* [[$inst getMaster] getName]]} {
      lappend insts $inst
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  dict set members $name $insts
  dict set areas $name $area
  dict set spans $name [pin_span $ports]
}

proc site_snap {x} {
  upvar core_left core_left site_width site_width
  return [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
}

set edges [list [site_snap [expr {max($core_left, [lindex [dict get $spans lane0] 0] - 2.0)}]]]
foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
  set west_end [lindex [dict get $spans $west] 1]
  set east_end [lindex [dict get $spans $east] 0]
  if {$west_end >= $east_end} {
    utl::error FLW 903 "south pins of $west and $east interleave"
  }
  lappend edges [site_snap [expr {($west_end + $east_end) / 2.0}]]
}
lappend edges [site_snap [expr {min($core_right, [lindex [dict get $spans lane1] 1] + 2.0)}]]

foreach name $names left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set height [expr {[dict get $areas $name] / $::env(PLACE_DENSITY) / ($right - $left)}]
  set height [expr {min($::env(CHAN_SOUTH_BAND), ceil($height / $row_height + 1) * $row_height)}]
  make_region south_$name [dict get $members $name] [list $left $margin $right [expr {$margin + $height}]]
}
