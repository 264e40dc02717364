# setup repair after the placement's own design repair
# The bus and the reset and APB nets cross up to 800 um of the row, and the placement's
# slew repair leaves them as chains of small buffers. The bus gets its own repeaters
# instead, and repairing setup here gives the other nets the repeaters that the later
# stages would add.
set block [ord::get_db_block]
set hub [$block findGroup hub]
set fence [lindex [[$block findRegion hub] getBoundaries] 0]

# Repair buffers join the group of the cell that they serve, and legalizing then pulls
# a repeater from the far end of the row back into the hub. Members that stand outside
# the fence are such buffers, so they leave the group.
proc release_repeaters {} {
  upvar hub hub fence fence
  set released 0
  foreach inst [$hub getInsts] {
    lassign [$inst getLocation] x y
    if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
      $hub removeInst $inst
      incr released
    }
  }
  puts "place: $released repeaters left the hub group"
}

release_repeaters

# bus repeaters in the channels, on the band's layers
source [file join [file dirname [info script]] bus.tcl]
bus_build
bus_layers

apb_layers

# repair against the partitions' bus budgets
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
bus_budgets
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
release_repeaters
apb_layers
