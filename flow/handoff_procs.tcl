# a level's netlist with the libraries of one corner alone
proc read_corner_netlist {design netlist corner libraries} {
  global tech
  set corner_libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $corner]
  foreach library [concat $tech($corner_libraries) [list $tech(sram_lib)] $libraries] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design
}

# a level at one corner with its constraints read as the sign-off command reads them
# The LEF views come first, because the command's helper leaves out the clock pins of the
# blocks that it finds there. With the tree built the helper gives each port budget the
# register at the mean clock arrival as its reference pin.
proc read_signed_off {design netlist corner lefs libraries spef sdc} {
  global tech
  read_lef $tech(tech_lef)
  foreach lef [concat $tech(cell_lefs) [list $tech(sram_lef)] $lefs] {
    read_lef $lef
  }
  read_corner_netlist $design $netlist $corner $libraries
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
