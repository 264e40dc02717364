set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  upvar block block
  set pin [expr {[is_scan_flop $inst] ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# scan flops by clock
set domains {}
set domain_count 0
foreach clock {rclk0 rclk1 phy_clk} {
  set insts {}
  foreach cell [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend insts $inst
    }
  }
  dict set domains $clock $insts
  incr domain_count [llength $insts]
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_count
  }
}
if {$scan_count != $domain_count} {
  utl::error FLW 921 "$scan_count scan flops, but $domain_count are clocked by rclk0, rclk1 or phy_clk"
}

# synchronizer pairs
# A synchronizer's first stage may feed only its own second stage, so the pair is
# stitched as one item with the first stage directly ahead of the second. No chain can
# then end on a first stage.
proc items_of {insts} {
  upvar block block
  set seconds {}
  set items {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *stage1* $name]} {
      set second [$block findInst [string map {stage1 stage2} $name]]
      if {$second ne "NULL" && $second in $insts} {
        lappend items [list $inst $second]
        lappend seconds $second
        continue
      }
      utl::error FLW 922 "synchronizer stage $name has no second stage in its domain"
    }
  }
  foreach inst $insts {
    if {![string match *stage1* [$inst getName]] && $inst ni $seconds} {
      lappend items [list $inst]
    }
  }
  return $items
}

proc item_x {item} {
  return [lindex [[lindex $item 0] getLocation] 0]
}

proc item_count {items} {
  set count 0
  foreach item $items {
    incr count [llength $item]
  }
  return $count
}

# serpentine order in bands 20 rows tall, from north to south
proc serpentine {items} {
  upvar dbu dbu
  set band [expr {round(5.4 * $dbu)}]
  set rows {}
  foreach item $items {
    lassign [[lindex $item 0] getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $item]
  }
  set ordered {}
  set westward 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend ordered [lindex $entry 1]
    }
    set westward [expr {!$westward}]
  }
  return $ordered
}

# phy_clk flops shared out by location
# Chains 0 and 1 take the phy_clk flops at their own lane's end, chains 2 and 3 those in
# between, so that the four chains come out about equally long.
set total [expr {$scan_count + 2}]
set target [expr {int(ceil($total / 4.0))}]
set phy_items {}
foreach entry [lsort -integer -index 0 [lmap item [items_of [dict get $domains phy_clk]] {
  list [item_x $item] $item
}]] {
  lappend phy_items [lindex $entry 1]
}
set capture0 [items_of [dict get $domains rclk0]]
set capture1 [items_of [dict get $domains rclk1]]
if {[llength $capture0] == 0 || [llength $capture1] == 0} {
  utl::error FLW 925 "a lane has no rclk scan flops to begin its chain"
}

proc take {items_name count} {
  upvar $items_name items
  set taken {}
  while {[item_count $taken] < $count && [llength $items] > 0} {
    lappend taken [lindex $items 0]
    set items [lrange $items 1 end]
  }
  return $taken
}

set phy0 [take phy_items [expr {max(1, $target - [item_count $capture0] - 1)}]]
set phy_items [lreverse $phy_items]
set phy1 [take phy_items [expr {max(1, $target - [item_count $capture1] - 1)}]]
set phy_items [lreverse $phy_items]
set phy2 [take phy_items [expr {[item_count $phy_items] / 2}]]
set phy3 $phy_items

# lock-up latches
# A DLLx1 on the clock net of the last rclk flop is transparent while rclk is low and
# holds while it is high. A bit launched at a rising rclk edge reaches the first
# phy_clk flop half a shift cycle later, so either clock may lead by up to half a cycle.
proc lockup {chain last} {
  upvar block block db db
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup$chain]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# chains
set chains [dict create]
foreach chain {0 1} capture [list $capture0 $capture1] phy [list $phy0 $phy1] {
  set elements {}
  foreach item [serpentine $capture] {
    lappend elements {*}$item
  }
  lappend elements [lockup $chain [lindex $elements end]]
  foreach item [serpentine $phy] {
    lappend elements {*}$item
  }
  dict set chains $chain $elements
}
foreach chain {2 3} phy [list $phy2 $phy3] {
  set elements {}
  foreach item [serpentine $phy] {
    lappend elements {*}$item
  }
  dict set chains $chain $elements
}

# stitch
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain elements} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set inversions 0
  foreach inst $elements {
    set pin [expr {[is_scan_flop $inst] ? "SI" : "D"}]
    [$inst findITerm $pin] connect $previous
    set previous [output_net $inst]
    incr inversions [is_scan_flop $inst]
  }

  # scan_out is tied low until now
  # The tie gives way to the chain. Where it drove the port itself, a buffer takes its
  # place, so that the port does not load the last flop's functional net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 923 "scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      utl::error FLW 924 "scan_out\[$chain\] is driven by [$master getName], not by a tie"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  set tie [$driver getInst]
  if {$load eq $bterm} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [[lindex $elements end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $load disconnect
    $load connect $previous
  }

  # a tie that now drives nothing goes
  set tie_net [$driver getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    odb::dbInst_destroy $tie
  }

  puts $record "chain $chain length [llength $elements] inversions $inversions"
  foreach inst $elements {
    puts $record "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts [format "scan: chain %d, %d cells, %s" $chain [llength $elements] \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
close $record

source [file join [file dirname [info script]] supplies.tcl]
