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
