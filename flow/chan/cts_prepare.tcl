set block [ord::get_db_block]

# south output drivers at their pins
# The band's regions admit only their registers, so placement left the buffer of each
# south output, and the inverter that follows the register's QN, above the band. Each
# of those nets crossed the band twice on the vertical layers, which overflowed at the
# band's top edge at global route. The buffer and the inverters and buffers behind it,
# up to the register, join the region under the pin and move down to the pin.
set core_bottom [[$block getCoreArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set net [$bterm getNet]
  if {[$pin yMin] > 0 || $net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set group ""
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {[string match south_* [$region getName]] && [$pin xCenter] >= [$box xMin] && [$pin xCenter] < [$box xMax]} {
      set group [lindex [$region getGroups] 0]
    }
  }
  set driver [$net getFirstOutput]
  while {$group ne "" && $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set cell [$driver getInst]
    if {[llength [[[$cell findITerm Y] getNet] getITerms]] > 1 + ($cell ne [[$net getFirstOutput] getInst])} {
      break
    }
    $group addInst $cell
    $cell setLocation [expr {[$pin xCenter] - [[$cell getMaster] getWidth] / 2}] $core_bottom
    incr moved
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}
detailed_placement
puts "$moved cells of south output paths moved to their pins"

# SRAM clock pins off the clock network
# The tree builder gives macros a tree of their own, balanced apart from the registers
# that launch into them. The pins are taken off while the tree is built and hung on the
# register tree by cts.tcl.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock pins of [dict size $::sram_clock_nets] SRAMs taken off [lsort -unique [dict values $::sram_clock_nets]]"
