source [file join [file dirname [info script]] bus.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_partition_insertion
source $::env(LAYER_PARASITICS_FILE)

proc clock_buffer {pins x y name cell} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name $name -load_pins_on_diff_nets]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend ::clock_cells $db_inst
  [[$db_inst findITerm Y] getNet] setSigType CLOCK
  return [$db_inst getName]/A
}

# trunk
# The trunk is a binary tree in the north strip from a root midway between the outer
# partitions' clock pins. Each branch point stands midway between the two below it, the
# lowest pair drives the pins, and longer runs get repeaters at equal spacing, so that
# every partition sees the same cells and the same wire.
set ::clock_cells {}
set cell $::env(TOP_TRUNK_BUFFER)
set span $::env(TOP_TRUNK_SPAN)
set port_net [[$block findBTerm phy_clk] getNet]
set hub_loads {}
foreach iterm [$port_net getITerms] {
  lappend hub_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set partition_top [bus_microns [[[lindex [bus_partitions] 0] getBBox] yMax]]
set y [expr {$partition_top + $::env(TOP_TRUNK_HEIGHT)}]

# The pins join the port's net, so that each buffer goes in ahead of its loads. A leaf
# buffer stands over each pin and keeps its slew sharp.
set level {}
foreach iterm $::partition_clock_pins {
  $iterm connect $port_net
  set x [bus_pin_x $iterm]
  lappend level [list $x [list [clock_buffer [list [[$iterm getInst] getName]/phy_clk] $x $y clock_leaf $cell]]]
}
set xs [lsort -real [lmap item $level {lindex $item 0}]]
set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]

# a run of wire from a branch point to the loads at to_x, with its repeaters; returns the
# pins that the branch point drives and the lengths of its segments
proc run {pins from_x to_x y cell span {name clock_repeater}} {
  set count [expr {max(0, int(ceil(abs($to_x - $from_x) / $span - 1e-6)) - 1)}]
  set step [expr {($to_x - $from_x) / double($count + 1)}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set pins [list [clock_buffer $pins [expr {$from_x + $step * $k}] $y $name $cell]]
  }
  return [list $pins [lrepeat [expr {$count + 1}] [expr {abs($step)}]]]
}

# From the leaves upwards. path keeps the segments from the root down to the westmost
# leaf, and the leaf's own short drop to its pin.
set path 0
while {[llength $level] > 1} {
  set next {}
  set pairs [lsort -real -index 0 $level]
  if {[llength $level] == 2} {
    set parents [list $root_x]
  } else {
    set parents [lmap {a b} $pairs {expr {([lindex $a 0] + [lindex $b 0]) / 2}}]
  }
  foreach {a b} $pairs x $parents {
    lassign [run [lindex $a 1] $x [lindex $a 0] $y $cell $span] west lengths
    if {[llength $next] == 0} {
      set path [concat $lengths $path]
    }
    lassign [run [lindex $b 1] $x [lindex $b 0] $y $cell $span] east
    set name [expr {[llength $level] == 2 ? "clock_root" : "clock_branch"}]
    set buffer [expr {[llength $level] == 2 ? $::env(TOP_TRUNK_ROOT_BUFFER) : $cell}]
    lappend next [list $x [list [clock_buffer [concat $west $east] $x $y $name $buffer]]]
  }
  set level $next
}
set root [$block findInst [file dirname [lindex $level 0 1 0]]]
set trunk_root [[$root findITerm Y] getNet]
puts [format "cts: trunk root at %.1f um, %d segments from the root to a pin: %s um" $root_x \
  [llength $path] [join [lmap length $path {format %.0f $length}] " "]]

# hub delay line
# The root also drives the hub's tree through a copy of one trunk path, the same cells
# over the same lengths of wire laid back and forth in the strip, and a line of small
# buffers for the partitions' own insertion less the hub's tree. The copy keeps the hub
# with the partitions at both corners, where wire and cells speed up apart.
set positions {}
set x $root_x
set direction 1
foreach length $path {
  set x [expr {$x + $direction * $length}]
  lappend positions $x
  set direction [expr {-$direction}]
}
set line_x [lindex $positions end]
set line_head [clock_buffer $hub_loads $line_x $y clock_hub_delay $::env(TOP_CLOCK_DELAY_BUFFER)]
set head [file dirname $line_head]
set copy_head $line_head
foreach x [lreverse [lrange $positions 0 end-1]] {
  set copy_head [clock_buffer [list $copy_head] $x $y clock_hub_copy $cell]
}
set copy_input [[$block findInst [file dirname $copy_head]] findITerm A]
$copy_input disconnect
$copy_input connect $trunk_root

# Trunk wires run on M6 and M7. A rule of double width would halve their resistance, but
# the router writes such wires at the least width as tapers, and estimates would then
# read them too fast.
foreach inst $::clock_cells {
  if {[string match clock_hub_delay* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  keep_net_layers $::env(TOP_TRUNK_LAYERS) [get_nets [$net getName]]
}
detailed_placement
estimate_parasitics -placement

trunk_derate

# The line grows at its head one stage at a time, each the cell among TOP_CLOCK_DELAY_CELLS
# that brings the hub's registers nearest TOP_CLOCK_HUB_LEAD ahead of the partitions' mean
# at the slow corner, for as long as a stage brings them nearer. Each cell is tried in
# place and taken out again. The buffer that drives the hub's tree then takes the size
# among TOP_CLOCK_HEAD_CELLS that brings the hub nearest its aim.
proc partition_mean {scene} {
  set sum 0.0
  foreach iterm $::partition_clock_pins {
    set sum [expr {$sum + [clock_at [[$iterm getInst] getName]/phy_clk $scene]}]
  }
  return [expr {$sum / [llength $::partition_clock_pins] + [dict get $::partition_insertion $scene]}]
}
proc hub_mean {scene} {
  set hub [lindex [clock_figures $scene] 1]
  return [expr {[tcl::mathop::+ {*}$hub] / [llength $hub]}]
}
proc hub_missing {} {
  return [expr {[partition_mean slow] - $::env(TOP_CLOCK_HUB_LEAD) - [hub_mean slow]}]
}
proc drop_stage {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $inst]
  bus_unbuffer $inst
}
set delay_cells [get_lib_cells $::env(TOP_CLOCK_DELAY_CELLS)]
unset_dont_use $delay_cells
set missing [hub_missing]
for {set round 0} {$round < 8} {incr round} {
  puts [format "cts: hub %.1f ps ahead of its aim" $missing]
  set best_cell ""
  set best $missing
  foreach candidate $::env(TOP_CLOCK_DELAY_CELLS) {
    set pin [clock_buffer [list $line_head] $line_x $y clock_hub_delay $candidate]
    estimate_parasitics -placement
    set trial [hub_missing]
    drop_stage $pin
    if {abs($trial) < abs($best)} {
      set best $trial
      set best_cell $candidate
    }
  }
  if {$best_cell eq ""} {
    break
  }
  set line_head [clock_buffer [list $line_head] $line_x $y clock_hub_delay $best_cell]
  estimate_parasitics -placement
  set missing [hub_missing]
}
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
set missing [hub_missing]

set best_cell [[[$block findInst $head] getMaster] getName]
set best $missing
foreach candidate $::env(TOP_CLOCK_HEAD_CELLS) {
  replace_cell [get_cells $head] $candidate
  estimate_parasitics -placement
  set missing [hub_missing]
  if {abs($missing) < abs($best)} {
    set best $missing
    set best_cell $candidate
  }
}
replace_cell [get_cells $head] $best_cell
detailed_placement
estimate_parasitics -placement
set missing [hub_missing]
puts [format "cts: hub %.1f ps ahead of its aim with a %s at its tree" $missing $best_cell]
if {abs($missing) > $::env(TOP_CLOCK_BALANCE)} {
  utl::warn FLW 994 [format "the hub's registers are %.1f ps off their aim" [expr {-$missing}]]
}

# Nets at the same depth below the root, with the same number of loads, are routed to one
# length within TOP_TRUNK_MATCH um. The copy's nets join the runs of their depth. Left
# free, the west half took detours of 20 um a segment past the collect returns in the
# strip, and its partitions' clock came 15 ps after the east half's.
set groups {}
set front [list [list $trunk_root 1]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net depth
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    dict lappend groups "$depth [llength $loads]" [$net getName]
    foreach inst $loads {
      if {[lsearch -exact $::clock_cells $inst] >= 0 && ![string match clock_hub_delay* [$inst getName]]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  set front $next
}
set matched 0
dict for {key names} $groups {
  if {[llength $names] > 1} {
    match_net_lengths $::env(TOP_TRUNK_MATCH) [get_nets $names]
    incr matched [llength $names]
  }
}
puts "cts: $matched trunk nets routed to the length of their depth"

# lane clocks
# Each lane's clock goes straight from its port on the south edge to the pin above it,
# through the one buffer that the tree builder puts on it, or else one at the port.
foreach bterm [$block getBTerms] {
  if {![regexp {^ch\d_rclk\d$} [$bterm getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "drumfish_chan"} {
    continue
  }
  set pin [lindex $loads 0]
  clock_buffer [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] [bus_pin_x $pin] \
    $::env(TOP_RCLK_BUFFER_HEIGHT) [$bterm getName]_buffer $::env(TOP_RCLK_BUFFER)
}

# APB clock
# pclk enters on the west edge, some 800 um from the root of the hub's pclk tree, which the
# tree builder leaves to the port's driver. A buffer at the port and repeaters along the
# south strip keep its slew.
set y $::env(TOP_PCLK_HEIGHT)
set pclk_port [$block findBTerm pclk]
set loads {}
set sum 0.0
foreach iterm [[$pclk_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sum [expr {$sum + [bus_pin_x $iterm]}]
  }
}
set port_x [bus_microns [expr {[[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron]}]]
set first [clock_buffer $loads $port_x $y pclk_buffer $::env(TOP_PCLK_BUFFER)]
set pclk_nets [list [[[$block findInst [file dirname $first]] findITerm Y] getNet]]
run $loads $port_x [expr {$sum / [llength $loads]}] $y $::env(TOP_PCLK_BUFFER) $span pclk_repeater
foreach inst $::clock_cells {
  if {[string match pclk_* [$inst getName]]} {
    lappend pclk_nets [[$inst findITerm Y] getNet]
  }
}
keep_net_layers $::env(TOP_APB_LAYERS) [get_nets [lsort -unique [lmap net $pclk_nets {$net getName}]]]

set_dont_touch [lmap inst $::clock_cells {get_cells [$inst getName]}]
detailed_placement
puts "cts: [llength $::clock_cells] trunk, delay, lane clock and pclk buffers"

# port budgets from the built tree, then repairs against them and the bus budgets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
trunk_derate
estimate_parasitics -placement
bus_budgets
partition_hold_margin
report_clock $::env(REPORTS_DIR)/4_cts_clock.rpt
report_stage_slack $::env(REPORTS_DIR)/4_cts_slack_before.rpt
report_hold_ends $::env(REPORTS_DIR)/4_cts_hold_before.rpt
repair_timing -setup -setup_margin $::env(TOP_TREE_SETUP_MARGIN)

# Hold at the partitions' lane inputs needs about the partition's own lane clock tree, some
# 80 ps at the fast corner on each of 1,168 inputs, because the top times read data from
# the port's clock edge. The set-up's delay cells, barred from other repairs, give it in
# about a third of the cells that buffers would take, and the cells added may exceed the
# repair's usual share of the design.
set hold_cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
set_dont_use $hold_cells

# partition scan inputs
# Hold repair leaves a delay cell, whose drive is the weakest, driving some partitions' scan
# inputs from tens of microns away, and the pin's load grows with the partition's own wiring
# near it (release 1.2's ECO adds 3 fF of coupling there). Each scan input therefore gets a
# buffer just north of its pin, after the repair, and later hold repairs may not resize it
# into a delay cell, so that the pin's slew no longer rests on one.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match {scan_in*} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set short [string map {[ _ ] {}} [$inst getName]_$name]
    set buffer [insert_buffer -buffer_cell $::env(TOP_SCAN_INPUT_BUFFER) -load_pins [list [$inst getName]/$name] \
      -location [list [expr {$x / double($dbu)}] [expr {($edge / double($dbu)) + 0.5}]] \
      -buffer_name scan_input_$short -net_name scan_input_$short]
    set_dont_touch $buffer
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack $::env(REPORTS_DIR)/4_cts_slack.rpt
report_hold_ends $::env(REPORTS_DIR)/4_cts_hold.rpt
bus_report $::env(REPORTS_DIR)/4_cts_bus.rpt [dict get $::partition_insertion slow]
report_clock $::env(REPORTS_DIR)/4_cts_clock_repaired.rpt
global_connect
