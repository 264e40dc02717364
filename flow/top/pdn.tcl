set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partitions and their M6 straps, from the abstract
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drumfish_chan"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
  $partitions]
set master [[lindex $partitions 0] getMaster]
set row_bottom [lindex [[lindex $partitions 0] getOrigin] 1]
set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {($row_bottom + [$box yMin]) / double($dbu)}] \
          [expr {[$box dy] / double($dbu)}] [$mterm getSigType]]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
lassign [lindex $straps 0] strap_bottom strap_width first_type
lassign [lindex $straps 1] next_bottom
set strap_pitch [expr {[lindex $straps 2 0] - $strap_bottom}]
set strap_pairs [expr {[llength $straps] / 2}]
set starts_with [expr {$first_type eq "GROUND" ? "GROUND" : "POWER"}]

# columns of the hub and the channels
# The top's M5 straps stand only between the partitions, because above and below them
# the strips are full of the partitions' pin columns.
set columns {}
set left $core_left
foreach inst $partitions {
  set box [$inst getBBox]
  lappend columns [list $left [expr {[$box xMin] / double($dbu)}]]
  set left [expr {[$box xMax] / double($dbu)}]
}
lappend columns [list $left [expr {[$core xMax] / double($dbu)}]]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# hub and channel grid
# As in the partition, the north third has no M6, so cells there draw through the
# wide and close M5 straps.
set m5_pitch 2.16
foreach column $columns {
  lassign $column left right
  set count [expr {int(($right - $left - 1.4) / $m5_pitch)}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.864 -pitch $m5_pitch \
    -offset [expr {$left - $core_left + 0.3}] -number_of_straps $count
}
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing [expr {$next_bottom - $strap_bottom - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_bottom + $strap_width / 2 - $core_bottom}] -number_of_straps $strap_pairs \
  -starts_with $starts_with

# mesh
# M7 straps cross the partitions and the strips. M9 stands over the bump columns of
# its supply, one pair every bump pitch. Offsets count to a strap's centre line.
set bump_pitch $::env(TOP_BUMP_PITCH)
set vdd_bump $::env(TOP_VDD_BUMP_X)
set vss_bump $::env(TOP_VSS_BUMP_X)
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m7_offset 2.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 at half the M7 pitch or closer, because it carries each column's current sideways to
# the M9 straps, which stand only over the bump columns. Where the outer M9 straps of the
# last columns lie beyond the last M7 strap, M8 must run out to the die's edges, or those
# straps land on nothing.
set m8_extent [expr {$::env(TOP_M8_TO_EDGES) ? "-extend_to_boundary" : ""}]
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_M8_WIDTH) -spacing 1.0 -pitch $::env(TOP_M8_PITCH) \
  -offset $::env(TOP_M8_OFFSET) {*}$m8_extent
# Each bump column gets M9 straps of the layer's widest width under the bump, at the
# centre-line offsets of TOP_M9_OFFSETS, because M9 carries the column's current north and
# south from the two bump rows. The grid builder takes one strap set a layer, so it draws
# the west strap, and the step after it copies the strap and its V8 arrays east.
set m9_width 2.0
set m9_offsets $::env(TOP_M9_OFFSETS)
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$vss_bump - $vdd_bump - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$vdd_bump + [lindex $m9_offsets 0] - $core_left}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants V6 cuts further apart than the default arrays stand
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
# rails of the strips over the partitions, which have no M5 straps
# The stacks would also stand in the hub and the channels, where the M5 straps already
# feed the rails. There their M6 pads would close the tracks that the spine crosses on in
# the band's height, and below it a pad lands 65 nm from an M6 strap, closer than the
# layer's spacing. An M6 blockage over each column, except on the straps, keeps them out
# while the grid is built, and the step after it removes the blockage.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
set m6 [[ord::get_db_tech] findLayer M6]
set margin 0.075
set gaps {}
set y [expr {[$core yMin] / double($dbu)}]
foreach strap $straps {
  lassign $strap bottom width
  lappend gaps [list $y [expr {$bottom - $margin}]]
  set y [expr {$bottom + $width + $margin}]
}
lappend gaps [list $y [expr {[$core yMax] / double($dbu)}]]
foreach column $columns {
  lassign $column left right
  foreach gap $gaps {
    lassign $gap low high
    if {$high <= $low} {
      continue
    }
    odb::dbObstruction_create $block $m6 [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
  }
}

# partition straps
# Over each partition the mesh gives way to a grid of the partition's own, with M7 at half
# the mesh pitch, so that no point of a partition's M6 strap is more than a quarter of the
# mesh pitch from a V6 array of its own supply. The strips above and below keep the mesh
# pitch, so they get no more stacks. Each partition's offset puts its straps on the
# mesh's lines and halfway between them.
set partition_m7_pitch [expr {$m7_pitch / 2.0}]
foreach inst $partitions {
  set name [$inst getName]
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {fmod($core_left + $m7_offset - $left, $partition_m7_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $partition_m7_pitch}]
  }
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0} \
    -grid_over_boundary
  add_pdn_stripe -grid partition_$name -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $partition_m7_pitch -offset $offset
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}
