set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set track 0.048

# channel ports over and under their partition
# Each port that reaches one partition pin alone stands on the top's edge straight above
# or below that pin, on the pin's layer, so the partition's own pin order carries through.
set placed {}
set shared {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "drumfish_chan"} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    set bterm [lindex $bterms 0]
    set name [$bterm getName]
    if {[llength [$net getITerms]] != 1} {
      dict set shared $name 1
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {($origin_x + [$box xCenter]) / double($dbu)}]
    if {[$box yMax] >= $height} {
      set y [expr {$die_height - 0.096}]
    } elseif {[$box yMin] <= 0} {
      set y 0.096
    } else {
      utl::error FLW 961 "partition pin [$iterm getName] is on neither the north nor the south edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    dict set placed $name 1
  }
}

proc bits {name msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# north middle, above the hub
# phy_clk stands at the middle of the edge. The shared controls and the top's own scan
# ports stand beside it, every fourth track.
set middle [expr {round(($die_width / 2.0 - 0.012) / $track) * $track + 0.012}]
set west_side [list phy_rst_n scan_en {*}[bits scan_in 33 32]]
set east_side [list scan_mode {*}[bits scan_out 33 32]]
place_pin -pin_name phy_clk -layer M5 -location [list $middle [expr {$die_height - 0.096}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
dict set placed phy_clk 1
foreach side [list $west_side $east_side] step {-0.192 0.192} {
  set x $middle
  foreach name $side {
    set x [expr {$x + $step}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.096}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    dict set placed $name 1
  }
}

# west edge, south half
# APB, its clock and reset and the interrupt stand one above the other from the south
# strip up, on M4, and run to the hub in the south strip. The north strip's tracks are
# taken by the bus repeaters' wires and the DFI port buffers, while the slices' drops
# cross the south strip upright and leave its horizontal tracks free.
set west [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 17 0] \
  {*}[bits apb_pwdata 31 0] {*}[bits apb_prdata 31 0] apb_pready apb_pslverr irq]
set y [expr {ceil(($::env(CORE_MARGIN) - 0.012) / $track) * $track + 0.012}]
foreach name $west {
  if {$y > $die_height / 2.0} {
    utl::error FLW 962 "the west ports do not fit the south half of the edge"
  }
  place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary
  dict set placed $name 1
  set y [expr {$y + 4 * $track}]
}

# every port once
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 963 "[llength $missing] ports have no place, such as [lrange $missing 0 4]"
}
puts "top: [dict size $placed] ports placed, [dict size $shared] shared with the hub"
