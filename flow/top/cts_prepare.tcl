# partition clock pins off the clock network
# The tree builder would give the partitions a macro tree of their own beside the hub's
# registers. Their pins are taken off while it builds the hub's tree, and cts.tcl hangs
# them on the trunk.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "drumfish_chan"} {
    continue
  }
  set iterm [$inst findITerm phy_clk]
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
puts "clock pins of [llength $::partition_clock_pins] partitions taken off phy_clk"
