set root [file normalize [file join [file dirname [info script]] ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
source $tech_dir/tech.tcl
set layout $::env(FIT_DEF)
set output $::env(FIT_OUTPUT)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
foreach lib [concat $tech(slow_libs) $tech(sram_lib)] {
  read_liberty $lib
}
read_def $layout

# drive resistance of each net's driver, the input ports' from their driving cell in the constraints
set port_driver [get_lib_pins */BUFx4_ASAP7_75t_L/Y]
set file [open $output.drivers w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver $port_driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    }
  }
  puts $file "[$net getName] [get_property [lindex $driver 0] drive_resistance]"
}
close $file

# global route as the flow and the correlation check make it
source $root/scripts/global_route_setup.tcl
global_route

# The estimate is linear in the layer figures. With every fitted layer at zero it keeps only the
# vias and any other layer, and with one layer at 1 kohm/um and 1 fF/um it adds that layer's
# length as the estimate counts it.
set layers {M2 M3 M4 M5 M6}
source $tech(set_rc)
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
estimate_parasitics -global_routing -spef_file $output.rest.spef
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file $output.$layer.spef
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
puts "global route estimates written to $output.*.spef"
