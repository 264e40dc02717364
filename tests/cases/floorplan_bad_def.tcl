# openroad -exit -no_init tests/cases/floorplan_bad_def.tcl, with DEF_FILE set to the
# placed DEF and BAD_DEF_FILE to the copy with one SRAM rotated and one DFI pin moved south
set root [file normalize [file join [file dirname [info script]] .. ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
source $tech_dir/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# lane 0's pattern SRAM turned back to R0, so its pins face the core edge
foreach inst [$block getInsts] {
  if {[string match *u_pat0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# a DFI pin moved from the north edge to the south edge
set pin [lindex [[$block findBTerm {dfi_wrdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 0 $x2 $height

write_def $::env(BAD_DEF_FILE)
