# the technology set-up of the build folder that make names, the release's by default
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source [file join [file dirname [info script]] .. .. $tech_dir tech.tcl]
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true

# cells only, with those that IMAGE_HIGHLIGHT names highlighted
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach pattern $::env(IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

# an explicit area, because an offscreen window has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]] $::env(IMAGE_FILE)
