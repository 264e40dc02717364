set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The partitions carry chains 0 to 31 on their own ports. The top's own flops form
# chain 32 on pclk and chain 33 on phy_clk.
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  upvar block block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# scan flops by clock
set domains {}
set domain_count 0
foreach clock {pclk phy_clk} {
  set insts {}
  foreach cell [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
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
  utl::error FLW 971 "$scan_count scan flops, but $domain_count are clocked by pclk or phy_clk"
}

# synchronizer pairs
# A first stage is stitched directly ahead of its own second stage, so no chain ends on it.
proc items_of {insts} {
  upvar block block
  set seconds {}
  set items {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *stage1* $name]} {
      set second [$block findInst [string map {stage1 stage2} $name]]
      if {$second eq "NULL" || $second ni $insts} {
        utl::error FLW 972 "synchronizer stage $name has no second stage in its domain"
      }
      lappend items [list $inst $second]
      lappend seconds $second
    }
  }
  foreach inst $insts {
    if {![string match *stage1* [$inst getName]] && $inst ni $seconds} {
      lappend items [list $inst]
    }
  }
  return $items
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
      lappend ordered {*}[lindex $entry 1]
    }
    set westward [expr {!$westward}]
  }
  return $ordered
}

# stitch
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain {32 33} clock {pclk phy_clk} {
  set elements [serpentine [items_of [dict get $domains $clock]]]
  if {[llength $elements] == 0} {
    utl::error FLW 973 "chain $chain on $clock has no flops"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $elements {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low until now
  # The tie gives way to the chain. Where it drives the port itself, the port leaves the
  # tie's net, which may hold the other port too, and a buffer drives it, so that the
  # port does not load the last flop's functional net.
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
      utl::error FLW 974 "scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      utl::error FLW 975 "scan_out\[$chain\] is driven by [$master getName], not by a tie"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$load eq $bterm} {
    $bterm disconnect
    set net [odb::dbNet_create $block scan_out_chain$chain]
    $bterm connect $net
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
  set tie [$driver getInst]
  set tie_net [$driver getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    odb::dbInst_destroy $tie
  }

  puts $record "chain $chain length [llength $elements] inversions [llength $elements]"
  foreach inst $elements {
    puts $record "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts [format "scan: chain %d on %s, %d flops, %s" $chain $clock [llength $elements] \
    [expr {[llength $elements] % 2 ? "inverting" : "not inverting"}]]
}
close $record
global_connect
