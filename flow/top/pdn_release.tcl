# The M6 blockages that kept the strip stacks out of the hub and the channels go, so
# the spine can cross there.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pdn: $removed temporary M6 blockages removed"

# east M9 straps
# Each bump column's west M9 strap, its pin and its V8 arrays are copied to the column's
# other strap offsets of TOP_M9_OFFSETS.
set dbu [$block getDbUnitsPerMicron]
set m9_offsets $::env(TOP_M9_OFFSETS)
set shifts [lmap offset [lrange $m9_offsets 1 end] {expr {round(($offset - [lindex $m9_offsets 0]) * $dbu)}}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set copied 0
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
          lappend vias [list $via {*}[$box getViaXY]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach shift $shifts {
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        odb::dbSBox_create $swire $m9 [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 STRIPE
        incr copied
      }
      foreach entry $vias {
        lassign $entry via x y
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      foreach shift $shifts {
        set twin [odb::dbBPin_create $port]
        odb::dbBox_create $twin $m9 [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
        $twin setPlacementStatus FIRM
      }
    }
  }
  puts "pdn: $copied $net_name M9 straps copied east"
}
