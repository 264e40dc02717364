source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks on the register tree
# Each macro gets a buffer of its own, fed from the tree net CHAN_SRAM_CLOCK_LEVELS above
# the leaf buffer nearest its clock pin. Three levels clock the macro ahead of the
# registers around it (about 50 ps on the global routes), which with the wires covers its
# 50 ps input hold without delay cells. Its inputs keep over 250 ps of setup slack.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [$net getFirstOutput]
  }
  return $leaves
}

set levels $::env(CHAN_SRAM_CLOCK_LEVELS)
dict for {name net_name} $::sram_clock_nets {
  set leaves [tree_leaves [$block findNet $net_name]]
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  foreach leaf $leaves {
    lassign [[$leaf getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set tap [[[$nearest getInst] findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $tap
  set short [string map {u_ "" .u_mem ""} $name]
  set x [expr {($pin_x + ([$sram getOrient] eq "MY" ? 2 : -2) * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/clk] \
    -location [list $x [expr {$pin_y / double($dbu)}]] -buffer_name sram_clock_$short \
    -net_name sram_clock_$short
  puts "SRAM $name clocked from [$tap getName], $levels levels above [[$nearest getInst] getName]"
}

source [file join [file dirname [info script]] port_budgets.tcl]
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/4_cts_clock_trees.rpt

# setup repair, then hold repair with a count of what the buffers serve
set before [instance_names]
repair_timing_helper -setup -setup_margin $::env(CHAN_TREE_SETUP_MARGIN)
set needy [report_hold_ends $::env(REPORTS_DIR)/4_cts_hold_before.rpt $::env(HOLD_SLACK_MARGIN)]
repair_timing_helper -hold {*}[env_var_or_empty CHAN_HOLD_REPAIR_ARGS]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_buffers $::env(REPORTS_DIR)/4_cts_hold_buffers.rpt $before $needy
report_hold_ends $::env(REPORTS_DIR)/4_cts_hold_after.rpt $::env(HOLD_SLACK_MARGIN)
report_stage_slack $::env(REPORTS_DIR)/4_cts_slack.rpt
report_clock_trees $::env(REPORTS_DIR)/4_cts_clock_trees_repaired.rpt

source [file join [file dirname [info script]] .. supplies.tcl]
