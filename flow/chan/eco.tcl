source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# connections and places of the routed database, to find the nets that the ECO touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set start_shapes [net_shapes]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# release 1.1's routing layers and reserves
source [file join [file dirname [info script]] route.tcl]

# release 1.1's cells that have moved or changed size since the start, fillers aside
proc moved_cells {label} {
  global start_cells
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match {FILLER*} [lindex $place 1]] || [string match {DECAP*} [lindex $place 1]]} {
      continue
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
      lappend moved $name
    }
  }
  puts "ECO: [llength $moved] cells of release 1.1 moved or resized after $label [lrange $moved 0 4]"
  return $moved
}

remove_fillers
global_route -start_incremental

# patch
source $::env(ECO_EDITS)
puts "ECO: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_rewired] registers rewired"

# new cells start at the mean place of the placed cells that they connect to
# Cells that touch only new cells take the mean of those, over a few rounds.
set new_insts {}
foreach name $eco_new_cells {
  dict set new_insts [$block findInst $name] 1
}
set placed {}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst [dict keys $new_insts] {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([dict exists $new_insts $neighbour] && ![dict exists $placed $neighbour])} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [dict size $new_insts]} {
  utl::error FLW 931 "[expr {[dict size $new_insts] - [dict size $placed]}] new cells connect to no placed cell"
}

# Release 1.1's cells are locked from here on, so that neither the legalizer nor the
# repair's own legalizing moves them.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The new cells are spread by global placement at ECO_PLACE_DENSITY, below the flow's, before
# they are legalized, because the cells around the register file leave no room for them beside
# their loads, and packed there they overflow the routing.
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
detailed_placement
moved_cells placement

# clock of a net: the port at the root of its tree, or the clock gate that drives it
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# new clock gates join the clock net of the nearest phy_clk gate of release 1.1, so they
# stand at its depth of the tree; new flops without a gate join the nearest ungated leaf
set old_gates {}
set old_leaves {}
set old_leaf_set {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [clock_source [[$inst findITerm CLK] getNet]] eq "phy_clk"} {
    lappend old_gates $inst
  } elseif {[string match SDFH* $master] && [clock_source [[$inst findITerm CLK] getNet]] eq "phy_clk"} {
    lappend old_leaves $inst
    dict set old_leaf_set $inst 1
  }
}
foreach name $eco_new_gates {
  set gate [$block findInst $name]
  set tap [nearest $gate $old_gates]
  [$gate findITerm CLK] connect [[$tap findITerm CLK] getNet]
  [$gate findITerm SE] connect [[$tap findITerm SE] getNet]
  puts "ECO: clock gate $name on [[[$tap findITerm CLK] getNet] getName], beside [$tap getName]"
}
# Like release 1.1's register gates, a gate drives its flops through one BUFx24, so that
# they clock with the gated flops around them. The buffer stands at the centre of its flops,
# which the placement spreads over up to 30 um, so that no flop's clock wire runs the whole span.
foreach name $eco_new_gates {
  set gate [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  set short [regsub -all {[^A-Za-z0-9]+} [string map {u_regs. "" .u_gate.u_icg ""} $name] _]
  insert_buffer -net [$gated getName] -buffer_cell BUFx24_ASAP7_75t_L -buffer_name eco_clock_$short \
    -net_name eco_clock_$short
  set buffer ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      set buffer [$iterm getInst]
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lassign [[$iterm getInst] getLocation] fx fy
      incr sum_x $fx
      incr sum_y $fy
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: clock buffer [$buffer getName] drives no flop"
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
moved_cells "clock buffers"

# clock arrival of each new gate's flops at the tree's mean
# The tap of a gate sets its flops' arrival. Each gate moves to the phy_clk tree net within
# 40 um whose arrival, plus the delay through the gate and its buffer, comes nearest the
# mean arrival of release 1.1's phy_clk flops.
proc pin_arrival {inst pin} {
  return [get_property [get_pins [get_name [sta::db_inst_to_sta $inst]]/$pin] arrival_max_rise]
}
proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [pin_arrival $inst CLK]}]
  }
  return [expr {$sum / [llength $insts]}]
}
proc gated_flops {gate} {
  set flops {}
  set buffer [[lindex [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] \
    [$gate findITerm GCLK]] 0] getInst]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}
estimate_parasitics -placement
set target [mean_arrival $old_leaves]
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]] && [clock_source $net] eq "phy_clk"} {
    lappend taps [list $net [pin_arrival [$driver getInst] Y] [$driver getInst]]
  }
}
foreach name $eco_new_gates {
  set gate [$block findInst $name]
  set flops [gated_flops $gate]
  set delay [expr {[mean_arrival $flops] - [pin_arrival $gate CLK]}]
  lassign [$gate getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 40 * $dbu} {
      continue
    }
    set error [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
  }
}
estimate_parasitics -placement
foreach name $eco_new_gates {
  set gate [$block findInst $name]
  puts [format "ECO: clock gate %s on %s, flops at %.1f ps against the mean %.1f ps" $name \
    [[[$gate findITerm CLK] getNet] getName] [mean_arrival [gated_flops $gate]] $target]
}

foreach name $eco_new_flops {
  set flop [$block findInst $name]
  set near [nearest $flop $old_leaves]
  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    [$flop findITerm CLK] connect [[$near findITerm CLK] getNet]
  }
  [$flop findITerm SE] connect [[$near findITerm SE] getNet]
}

# scan: the new flops join each chain as one run, spliced ahead of an old phy_clk flop
# A run takes the flops of one clock net after another, from the latest mean clock arrival to
# the earliest, each net's flops in order of place, so that a flop shifts into one clocked no
# later than itself and only the link where a run enters the old chain needs hold repair.
# A flop is never put between a synchronizer's stages, so no new link leaves a first stage.
set chains {}
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[llength $line] == 2} {
    dict lappend chains $chain [lindex $line 0]
  }
}
close $chain_file
set splice_points {}
dict for {chain names} $chains {
  set points {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 932 "chain $chain names $name, which the layout lacks"
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *stage2* $name]
        && [dict exists $old_leaf_set $inst]} {
      lappend points $inst
    }
  }
  dict set splice_points $chain $points
}
estimate_parasitics -placement
set groups {}
foreach name $eco_new_flops {
  set flop [$block findInst $name]
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set ranked {}
dict for {net flops} $groups {
  lappend ranked [list $net [mean_arrival $flops]]
}
set run {}
foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {
  set left [dict get $groups [lindex $entry 0]]
  set flop [lindex [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
  }}} $left] 0]
  while {$flop ne ""} {
    lappend run $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    set flop [expr {[llength $left] > 0 ? [nearest $flop $left] : ""}]
  }
}

set total [llength $run]
dict for {chain names} $chains {
  incr total [llength $names]
}
set share [expr {($total + [dict size $chains] - 1) / [dict size $chains]}]
set taken 0
foreach chain [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $chain]
  set count [expr {max(0, min($share - [llength $names], [llength $run] - $taken))}]
  if {$count == 0} {
    continue
  }
  set part [lrange $run $taken [expr {$taken + $count - 1}]]
  incr taken $count
  set next [nearest [lindex $part end] [dict get $splice_points $chain]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach flop $part {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] connect $link
  set index [lsearch -exact $names [$next getName]]
  set part_names {}
  foreach flop $part {
    lappend part_names [$flop getName]
  }
  dict set chains $chain [linsert $names $index {*}$part_names]
}
if {$taken != [llength $run]} {
  utl::error FLW 933 "[expr {[llength $run] - $taken}] new flops were left off the chains"
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
dict for {chain names} $chains {
  set flops 0
  foreach name $names {
    incr flops [string match SDFH* [[[$block findInst $name] getMaster] getName]]
  }
  puts $chain_file "chain $chain length [llength $names] inversions $flops"
  foreach name $names {
    puts $chain_file "  $name [[[$block findInst $name] getMaster] getName]"
  }
  puts "ECO: chain $chain, [llength $names] cells"
}
close $chain_file

# repair on the global routes
# Release 1.1's cells are neither resized nor moved, so that the repair works on the new
# and rewired nets and leaves the signed-off layout standing. The tool include gives the
# repair's option that keeps cells in place (ECO_REPAIR_ARGS).
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}
estimate_parasitics -global_routing
source [file join [file dirname [info script]] port_budgets.tcl]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_hold_before.rpt
set before [instance_names]
global_route -start_incremental
repair_design_helper
moved_cells "design repair"
repair_timing_helper -setup -setup_margin $::env(CHAN_GLOBAL_ROUTE_SETUP_MARGIN) {*}[env_var_or_empty ECO_REPAIR_ARGS]
moved_cells "setup repair"
repair_timing_helper -hold {*}[env_var_or_empty ECO_REPAIR_ARGS] {*}[env_var_or_empty CHAN_HOLD_REPAIR_ARGS]
moved_cells "hold repair"
set repaired 0
foreach inst [$block getInsts] {
  incr repaired [expr {![dict exists $before [$inst getName]]}]
}
detailed_placement
moved_cells "repair placement"
puts "ECO: $repaired repair cells placed"

# wires of every net whose pins changed, moved or were resized
set rerouted 0
set end_shapes [net_shapes]
dict for {name pins} $end_shapes {
  if {[dict exists $start_shapes $name] && [dict get $start_shapes $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO: $rerouted nets to route"
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_hold_after.rpt
report_clock_trees $::env(REPORTS_DIR)/eco_clock_trees.rpt
# Release 1.1's cells stay locked in the database, so that the routed repair and the fill
# of the later stages cannot move them either.
if {[llength [moved_cells end]] > 0} {
  utl::error FLW 933 "the ECO moved or resized cells of release 1.1"
}
source [file join [file dirname [info script]] .. supplies.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
