# the technology set-up of the build folder that make names, the release's by default
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source [file join [file dirname [info script]] .. .. $tech_dir tech.tcl]
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $::env(CHAN_LEF)
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# the whole row, and the hub with its neighbours at a finer scale
# Each image has an explicit area, because an offscreen window has no size of its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
save_image -resolution 0.4 -area [list 0 0 $width $height] $::env(IMAGE_FILE)

set hub [lindex [[$block findRegion hub] getBoundaries] 0]
set left [expr {max(0, [$hub xMin] / double($dbu) - 60)}]
set right [expr {min($width, [$hub xMax] / double($dbu) + 60)}]
save_image -resolution 0.05 -area [list $left 0 $right $height] [file rootname $::env(IMAGE_FILE)]_hub.png
