set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# A partition stands on a multiple of 0.432 um, which is whole sites and whole M5
# tracks, so that its pins stay on the top's tracks.
set partition_grid 0.432

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Plain flops are counted at their scan twin's size, because the swap follows the floorplan.
proc cell_area {inst} {
  upvar dbu dbu db db
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# partitions
set partitions {}
foreach index {0 1 2 3 4 5 6 7} {
  set cell [get_cells -filter "ref_name == drumfish_chan" u_chan$index]
  if {[llength $cell] != 1} {
    utl::error FLW 951 "expected one partition u_chan$index, found [llength $cell]"
  }
  lappend partitions [sta::sta_to_db_inst $cell]
}
if {[llength [get_cells -filter "ref_name == drumfish_chan" *]] != 8} {
  utl::error FLW 952 "expected 8 partitions"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# collect stages
# Each OR stage of a side's collect return joins the returns of the two partitions beside
# its channel, from the outermost partition of the side inwards. Timing repair would
# otherwise rebuild the chain of stages into trees whose gates stand anywhere, so the
# stages' gates are kept as they are. Their nets still get repeaters.
set collect_channels {w1 {0 1} w2 {1 2} w3 {2 3} e1 {6 7} e2 {5 6} e3 {4 5}}
set collect_stages {}
set collect_members {}
dict for {stage pair} $collect_channels {
  set cells [get_cells -quiet u_collect_$stage.*]
  if {[llength $cells] == 0} {
    utl::error FLW 954 "no cells of the collect stage u_collect_$stage"
  }
  set_dont_touch $cells
  set insts [lmap cell $cells {sta::sta_to_db_inst $cell}]
  dict set collect_stages $stage $insts
  foreach inst $insts {
    dict set collect_members $inst $stage
  }
}

# hub
# The top's own logic stands in the hub at its starting utilization, so the hub is as
# wide as that area needs over the partitions' height.
set hub_cells {}
set hub_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $collect_members $inst]} {
    lappend hub_cells $inst
    set hub_area [expr {$hub_area + [cell_area $inst]}]
  }
}
set hub_width [snap_up [expr {$hub_area / ($::env(TOP_HUB_UTILIZATION) / 100.0) / $partition_height}] \
  $partition_grid]

# row of partitions and hub, west to east
# Channels stand between the blocks and at both ends. The west one carries APB to the
# north strip.
set margin $::env(CORE_MARGIN)
set channel $::env(TOP_CHANNEL)
set strip [expr {$::env(TOP_STRIP_ROWS) * $row_height}]
set row_y [expr {$margin + $strip}]
set x [expr {$margin + $channel}]
set places {}
foreach inst $partitions index {0 1 2 3 4 5 6 7} {
  set x [snap_up $x $partition_grid]
  dict set places $inst $x
  set x [expr {$x + $partition_width + $channel}]
  if {$index == 3} {
    set hub_left [snap_up $x $partition_grid]
    set x [expr {$hub_left + $hub_width + $channel}]
  }
}
set die_width [snap_up [expr {$x + $margin}] $site_width]
set die_height [expr {2 * $row_y + $partition_height}]
set hub_right [expr {$hub_left + $hub_width}]

set widest 0.0
set previous [expr {$margin}]
foreach inst $partitions index {0 1 2 3 4 5 6 7} {
  set left [dict get $places $inst]
  set widest [expr {max($widest, $left - $previous)}]
  set previous [expr {$left + $partition_width}]
  if {$index == 3} {
    set widest [expr {max($widest, $hub_left - $previous)}]
    set previous $hub_right
  }
}
if {$widest > $::env(TOP_CHANNEL_LIMIT)} {
  utl::error FLW 953 [format "a channel is %.2f um wide, over the %s um limit" $widest $::env(TOP_CHANNEL_LIMIT)]
}
puts [format "top: partition %.3f x %.3f um, hub cells %.0f um2, hub %.3f x %.3f um, widest channel %.2f um" \
  $partition_width $partition_height $hub_area $hub_width $partition_height $widest]
puts [format "top: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# partitions in R0, slices to the south
dict for {inst x} $places {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
}

# hub fence
# Only the top's own cells use it. Port buffers and repair buffers join no group and
# stand in the strips and channels.
set region [odb::dbRegion_create $block hub]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($hub_left * $dbu)}] [expr {round($row_y * $dbu)}] \
  [expr {round($hub_right * $dbu)}] [expr {round(($row_y + $partition_height) * $dbu)}]
set group [odb::dbGroup_create $region hub]
foreach inst $hub_cells {
  $group addInst $inst
}
puts [format "top: hub fence %.3f to %.3f um, %d cells" $hub_left $hub_right [llength $hub_cells]]

# collect stage fences
# Each stage stands at the north end of its channel, level with the band and the
# partitions' bus pins, between the rows' halos. The fence has as many rows as the
# stage needs at the hub's utilization.
set halo $::env(MACRO_ROWS_HALO_X)
set partition_top [expr {$row_y + $partition_height}]
dict for {stage pair} $collect_channels {
  lassign $pair west east
  set left [expr {[dict get $places [lindex $partitions $west]] + $partition_width + $halo}]
  set right [expr {[dict get $places [lindex $partitions $east]] - $halo}]
  set area 0.0
  foreach inst [dict get $collect_stages $stage] {
    set area [expr {$area + [cell_area $inst]}]
  }
  set rows [expr {int(ceil($area / ($::env(TOP_HUB_UTILIZATION) / 100.0) / ($right - $left) / $row_height))}]
  set bottom [expr {$partition_top - $rows * $row_height}]
  set region [odb::dbRegion_create $block collect_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($partition_top * $dbu)}]
  set group [odb::dbGroup_create $region collect_$stage]
  foreach inst [dict get $collect_stages $stage] {
    $group addInst $inst
  }
  puts [format "top: collect stage u_collect_%s fence %.3f to %.3f um, %d rows, %d cells" $stage $left $right \
    $rows [llength [dict get $collect_stages $stage]]]
}

# pins
source [file join [file dirname [info script]] pins.tcl]

# phy_clk latency before the tree
# Until the tree is built the top times with ideal clocks, while each partition's view
# carries its own insertion behind its pin. The partition pins get the trunk's latency and
# the hub's registers the partitions' mean arrival, as the tree gives them at the slow
# corner, so that placement times the paths across the partitions' edge as sign-off will.
# These lines go no further than placement, since the tree stage reads the constraints
# afresh.
source [file join [file dirname [info script]] reports.tcl]
read_partition_insertion
set trunk_latency $::env(TOP_TRUNK_LATENCY)
set hub_latency [expr {$trunk_latency + [dict get $::partition_insertion slow] - $::env(TOP_CLOCK_HUB_LEAD)}]
set_clock_latency $hub_latency [get_clocks phy_clk]
set_clock_latency $trunk_latency [get_pins u_chan*/phy_clk]
puts [format "top: phy_clk latency before the tree %.1f ps at the hub's registers, %.1f ps at the partition pins" \
  $hub_latency $trunk_latency]
