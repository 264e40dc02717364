source [file join [file dirname [info script]] .. .. build tech tech.tcl]
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells only, with the ECO's own cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach pattern {eco_* u_regs.g_cmd_word* u_regs.u_mrw_* u_regs.u_mrr_*} {
  select -type Inst -name $pattern -highlight 0
}

# an explicit area, because an offscreen window has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]] $::env(IMAGE_FILE)
