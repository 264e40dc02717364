# The broadcast bus, the collect returns and the status lines run in the M6 band over the
# partitions. These procs find their nets, give them the band's layers, put their repeaters
# in the channels, and hold them to the partitions' bus budgets. The layer ranges of single
# nets come from the tool set-up (NET_LAYERS_TCL).
source $::env(NET_LAYERS_TCL)

proc bus_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bus_partitions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "drumfish_chan"} {
      lappend partitions $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
    $partitions]
}

# repeater sites
# Sites stand about 100 um apart: one in the middle of each channel, at the height of the
# band near the partitions' north edge, and one in the north strip over the middle of each
# partition's bus pins. Each side lists its sites as {x y} from the hub outwards.
proc bus_sites {} {
  set block [ord::get_db_block]
  set hub [lindex [[$block findRegion hub] getBoundaries] 0]
  set partitions [bus_partitions]
  set top [bus_microns [[[lindex $partitions 0] getBBox] yMax]]
  set channel_y [expr {$top - $::env(TOP_BUS_REPEATER_DEPTH)}]
  set strip_y [expr {$top + $::env(TOP_BUS_STRIP_HEIGHT)}]
  set sites {}
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$previous ne ""} {
      if {[$previous xMax] < [$hub xMin] && [$box xMin] > [$hub xMax]} {
        lappend sites [list [bus_microns [expr {([$previous xMax] + [$hub xMin]) / 2}]] $channel_y]
        lappend sites [list [bus_microns [expr {([$hub xMax] + [$box xMin]) / 2}]] $channel_y]
      } else {
        lappend sites [list [bus_microns [expr {([$previous xMax] + [$box xMin]) / 2}]] $channel_y]
      }
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^(bc|cl)_} [[$iterm getMTerm] getName]]} {
        set sum [expr {$sum + [bus_pin_x $iterm]}]
        incr count
      }
    }
    lappend sites [list [expr {$sum / $count}] $strip_y]
    set previous $box
  }
  set hub_x [bus_microns [expr {([$hub xMin] + [$hub xMax]) / 2}]]
  set west {}
  set east {}
  foreach site $sites {
    if {[lindex $site 0] < $hub_x} {
      lappend west $site
    } else {
      lappend east $site
    }
  }
  return [dict create west [lsort -real -decreasing -index 0 $west] east [lsort -real -index 0 $east] \
    hub_left [bus_microns [$hub xMin]] hub_right [bus_microns [$hub xMax]]]
}

proc bus_is_repeater {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc bus_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc bus_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc bus_pin_x {iterm} {
  set box [$iterm getBBox]
  return [bus_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# APB in the south strip
# APB runs along the south strip from the west edge to the hub, and keeps to
# TOP_APB_LAYERS, which the slices' upright drops leave free there. Its nets are followed
# from the ports through every buffer and inverter, so that the nets of the repairs' own
# buffers keep these layers too.
proc apb_layers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(apb_|presetn$|irq$)} [$bterm getName]]} {
      continue
    }
    set front [list [$bterm getNet]]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $found [$net getName]]} {
          continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  keep_net_layers $::env(TOP_APB_LAYERS) [get_nets [dict keys $found]]
  puts "APB: [dict size $found] nets kept to $::env(TOP_APB_LAYERS)"
}

# the nets of each kind
# A broadcast tree starts at the first driver ahead of its repeaters and runs through
# them to the partitions. A return runs from a partition's collect or status pin through
# repeaters and the collect stages to the hub.
proc bus_trees {} {
  set broadcast {}
  set returns {}
  foreach inst [bus_partitions] {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[string match bc_* $name]} {
        while {1} {
          set driver [bus_driver $net]
          if {$driver eq "NULL" || ![bus_is_repeater [$driver getInst]]} {
            break
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set broadcast $net 1
      } elseif {[string match cl_* $name]} {
        dict set returns $net 1
      }
    }
  }
  return [list [dict keys $broadcast] [dict keys $returns]]
}

proc bus_tree_nets {net {through_collect 0}} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[bus_is_repeater $inst] || ($through_collect && [string match u_collect_* [$inst getName]])} {
      set out [bus_output_net $inst]
      if {$out ne "NULL"} {
        lappend nets {*}[bus_tree_nets $out $through_collect]
      }
    }
  }
  return [lsort -unique $nets]
}

proc bus_nets {} {
  lassign [bus_trees] broadcast returns
  set nets {}
  foreach net $broadcast {
    lappend nets {*}[bus_tree_nets $net]
  }
  foreach net $returns {
    lappend nets {*}[bus_tree_nets $net 1]
  }
  return [lsort -unique $nets]
}

# band layers
# The estimates then use the band's wire and the router keeps the nets there, with the
# drops to the pins on M7. A rule of double width or spacing would cut their resistance
# or coupling, but the global router then takes about a third of their length on M2 to
# M5, which is slower.
proc bus_layers {} {
  set names [lmap net [bus_nets] {$net getName}]
  keep_net_layers $::env(TOP_BUS_LAYERS) [get_nets $names]
  return [llength $names]
}

# repeaters
# A chain from the hub puts one repeater at each site that the net passes. The repeater
# drives the partition pins nearer to it than to any other site, and the next repeater.
# A chain towards the hub does the same in the other direction. Each collect stage drives
# its return through a repeater beside it.

# Some 140 repeaters share a site. They are laid out from the start in a block of rows
# at the site, five abreast in a channel and TOP_BUS_STRIP_ROWS deep in the strip, so that
# legalizing moves none of them far along the line. A strip block wider than deep spreads
# the repeaters' drops into the band over many M7 tracks.
proc bus_insert {loads x y name} {
  set site [format "%.3f %.3f" $x $y]
  set k [expr {[dict exists $::bus_site_use $site] ? [dict get $::bus_site_use $site] : 0}]
  dict set ::bus_site_use $site [expr {$k + 1}]
  set pitch 1.4
  if {$y < $::bus_partition_top} {
    set x [expr {$x + ($k % 5 - 2) * $pitch}]
    set y [expr {$y - ($k / 5) * 0.27}]
  } else {
    set rows $::env(TOP_BUS_STRIP_ROWS)
    set column [expr {$k / $rows}]
    set x [expr {$x + ($column % 2 ? 1 : -1) * (($column + 1) / 2) * $pitch}]
    set y [expr {$y + ($k % $rows) * 0.27}]
  }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set inst [insert_buffer -buffer_cell $::env(TOP_BUS_REPEATER) -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend ::bus_repeaters $db_inst
  return [$db_inst findITerm A]
}

proc bus_chain_out {net sites} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "drumfish_chan"} {
      lappend loads $iterm
    }
  }
  set base [string map {\\ "" [ _ ] "" . _ / _ $ ""} [$net getName]]
  foreach side {west east} {
    set positions [dict get $sites $side]
    set pending {}
    for {set k [expr {[llength $positions] - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $positions $k] x y
      set outer [expr {$k + 1 < [llength $positions] ? [lindex $positions $k+1 0] : ""}]
      set inner [expr {$k > 0 ? [lindex $positions $k-1 0] : ""}]
      set group $pending
      foreach iterm $loads {
        set pin_x [bus_pin_x $iterm]
        if {($side eq "west") != ($pin_x < [dict get $sites hub_left])} {
          continue
        }
        set here [expr {abs($pin_x - $x)}]
        if {($outer eq "" || $here <= abs($pin_x - $outer)) && ($inner eq "" || $here < abs($pin_x - $inner))} {
          lappend group $iterm
        }
      }
      if {[llength $group] > 0} {
        set pending [list [bus_insert $group $x $y bus_${side}${k}_$base]]
      }
    }
  }
}

# A chain towards the loads uses the sites between the driver and the loads, and none
# within TOP_BUS_REPEATER_GAP of either. A partition's output drives only the repeater
# in the strip over its pins, so that it sees about the load that its own budget counts.
proc bus_chain_in {net sites} {
  set driver [bus_driver $net]
  set driver_x [bus_pin_x $driver]
  set from_partition [expr {[[[$driver getInst] getMaster] getName] eq "drumfish_chan"}]
  set pending {}
  set sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending $iterm
      set sum [expr {$sum + [bus_pin_x $iterm]}]
    }
  }
  set load_x [expr {$sum / [llength $pending]}]
  set gap $::env(TOP_BUS_REPEATER_GAP)
  set low [expr {min($driver_x, $load_x) + ($from_partition && $driver_x < $load_x ? -$gap : $gap)}]
  set high [expr {max($driver_x, $load_x) - ($from_partition && $driver_x > $load_x ? -$gap : $gap)}]
  set base [string map {\\ "" [ _ ] "" . _ / _ $ ""} [$net getName]]
  set along [concat [dict get $sites west] [dict get $sites east]]
  set along [lsort -real -index 0 $along]
  if {$load_x > $driver_x} {
    set along [lreverse $along]
  }
  set k 0
  foreach site $along {
    lassign $site x y
    if {$x > $low && $x < $high} {
      set pending [list [bus_insert $pending $x $y bus_in${k}_$base]]
      incr k
    }
  }
}

# A repeater of the placement's repair is taken out by joining its output net to its
# input net, also where it feeds a collect stage, which remove_buffers refuses.
proc bus_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [bus_output_net $inst]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc bus_build {} {
  set ::bus_repeaters {}
  set ::bus_site_use {}
  set ::bus_partition_top [bus_microns [[[lindex [bus_partitions] 0] getBBox] yMax]]
  set sites [bus_sites]

  # the collect stages are kept as they are, but their pins take new nets here
  set stages [get_cells u_collect_*]
  unset_dont_touch $stages

  set old {}
  foreach net [bus_nets] {
    set driver [bus_driver $net]
    if {$driver ne "NULL" && [bus_is_repeater [$driver getInst]]} {
      lappend old [$driver getInst]
    }
  }
  foreach inst $old {
    bus_unbuffer $inst
  }

  lassign [bus_trees] broadcast returns
  foreach net $broadcast {
    bus_chain_out $net $sites
  }
  foreach net $returns {
    bus_chain_in $net $sites
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_collect_* [$inst getName]]} {
      continue
    }
    set net [bus_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x y
    set input [bus_insert $loads [bus_microns $x] [bus_microns $y] bus_stage_[string map {\\ "" . _ $ ""} [$inst getName]]]
    bus_chain_in [[[$input getInst] findITerm Y] getNet] $sites
  }

  # Later repairs would cut the runs between the repeaters again for their length.
  set_dont_touch $stages
  set_dont_touch [lmap inst $::bus_repeaters {get_cells [$inst getName]}]
  foreach inst $::bus_repeaters {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  puts [format "bus: %d repair buffers taken out, %d repeaters in the channels" [llength $old] \
    [llength $::bus_repeaters]]
}

# budgets
# The partitions time their bus ports from their mean clock arrival: broadcast inputs arrive
# within TOP_BUS_INPUT_BUDGET, and collect and status outputs leave TOP_BUS_OUTPUT_BUDGET for
# the top's wire and setup. Repairs aim at these budgets in place of the partition's own
# arcs, which may be looser. Latency is left out, because the hub's tree is matched to the
# partitions' insertion. Every other partition input keeps the hold arc of the routed
# view, so that the top pads what the partition's own budgets leave to it.
proc bus_budgets {} {
  foreach pin [get_pins u_chan*/bc_*] {
    set_disable_timing -from phy_clk -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
  }
  set_max_delay $::env(TOP_BUS_INPUT_BUDGET) -ignore_clock_latency -to [get_pins u_chan*/bc_*]
  set_max_delay $::env(TOP_BUS_OUTPUT_BUDGET) -ignore_clock_latency -from [get_pins u_chan*/cl_*]
}

# hold margin across the partitions' pins
# Flat timing of both netlists read hold up to 4.6 ps worse than the partition's view on
# the lane inputs (read data and scan), and up to 2 ps worse from a partition output into
# the hub's registers, while the DFI inputs read better flat (run record view-flat-1). Hold
# repair therefore aims the lane clock pins' checks and those registers' checks
# TOP_HOLD_PARTITION_MARGIN above the constraints. A clock uncertainty set on a pin
# replaces the clock's own for the checks that it clocks, so the margin is added to the
# hold uncertainty that the constraints give all clocks, and setup keeps theirs.
proc partition_hold_margin {} {
  set file [open $::env(TOP_SDC_FILE)]
  set found [regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} [read $file] -> hold]
  close $file
  if {!$found} {
    utl::error FLW 948 "no hold uncertainty of all clocks in $::env(TOP_SDC_FILE)"
  }

  set lane_pins {}
  set outputs {}
  foreach inst [bus_partitions] {
    set name [$inst getName]
    lappend lane_pins {*}[get_pins [list $name/rclk0 $name/rclk1]]
    lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  set register_pins {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {![get_property $end is_port]} {
      lappend register_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
    }
  }
  set register_pins [lsort -unique $register_pins]
  set_clock_uncertainty -hold [expr {$hold + $::env(TOP_HOLD_PARTITION_MARGIN)}] [concat $lane_pins $register_pins]
  puts "hold margin: [llength $lane_pins] lane clock pins, [llength $register_pins] registers after a partition"
}

# trunk correlation
# Sign-off's extraction reads the trunk's wires to the partitions up to a fifth heavier
# than the router's, while it reads the hub's copy of them alike, so the partitions' clock
# comes up to 25 ps later there than in the flow. The same holds for the pclk run from the
# west edge. The flow's sessions give the late delays of those cells and wires
# TOP_TRUNK_LATE_DERATE in place of the constraints' 5%, so that hold repair at the ports
# and the partitions' inputs, and the balance of the hub, see about what sign-off sees.
proc trunk_derate {} {
  set cells [get_cells -quiet {clock_repeater* clock_branch* clock_leaf* pclk_buffer* pclk_repeater*}]
  if {[llength $cells] == 0} {
    return
  }
  set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  set_timing_derate -late -cell_delay $::env(TOP_TRUNK_LATE_DERATE) $cells
  set_timing_derate -late -net_delay $::env(TOP_TRUNK_LATE_DERATE) $nets
}

# use of the budgets, at the slow corner
# Each figure counts from the partition's mean clock arrival, taken as the clock at its pin
# plus its own insertion: a broadcast pin's latest arrival, and for the collect and status
# pins the latest arrival at the hub's register, its setup, and the lag of the partition's
# clock behind the hub register's clock. With ideal clocks every register stands at the
# edge, while the timer puts a partition's clock pin ahead of it by the view's own tree.
proc bus_clock_arrival {pin scene} {
  if {![get_property [get_clocks phy_clk] is_propagated]} {
    return 0.0
  }
  set pin [get_pins $pin]
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
    set pin [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] 0]
  }
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(phy_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 991 "no phy_clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc bus_report {path insertion} {
  set corner {}
  set scene {}
  if {"slow" in [lmap item [sta::scenes] {$item name}]} {
    set corner {-corner slow}
    set scene {-scene slow}
  }
  set report [open $path w]
  puts $report [format "%-9s %12s %12s %12s" partition "bc (ps)" "cl (ps)" "status (ps)"]
  puts $report [format "%-9s %12s %12s %12s" budget $::env(TOP_BUS_INPUT_BUDGET) $::env(TOP_BUS_OUTPUT_BUDGET) \
    $::env(TOP_BUS_OUTPUT_BUDGET)]
  set worst {bc -1e9 cl -1e9 status -1e9}
  foreach inst [bus_partitions] {
    set name [$inst getName]
    set own [bus_clock_arrival $name/phy_clk $scene]
    if {[get_property [get_clocks phy_clk] is_propagated]} {
      set own [expr {$own + $insertion}]
    }
    set figures {bc -1e9 cl -1e9 status -1e9}
    foreach timing_path [find_timing_paths -path_delay max {*}$corner -to [get_pins $name/bc_*] \
      -group_path_count 10000 -endpoint_path_count 1] {
      set launch [bus_clock_arrival [get_property $timing_path startpoint] $scene]
      set value [expr {[get_property $timing_path arrival] + $launch - $own}]
      dict set figures bc [expr {max([dict get $figures bc], $value)}]
    }
    foreach timing_path [find_timing_paths -path_delay max {*}$corner -from [get_pins $name/cl_*] \
      -group_path_count 10000 -endpoint_path_count 1] {
      set kind [expr {[string match *cl_status* [get_full_name [get_property $timing_path startpoint]]] ? "status" : "cl"}]
      set capture [bus_clock_arrival [get_property $timing_path endpoint] $scene]
      set use [expr {$::env(TOP_BUS_OUTPUT_BUDGET) - [get_property $timing_path slack] + $own - $capture}]
      dict set figures $kind [expr {max([dict get $figures $kind], $use)}]
    }
    puts $report [format "%-9s %12.1f %12.1f %12.1f" $name {*}[dict values $figures]]
    foreach kind {bc cl status} {
      dict set worst $kind [expr {max([dict get $worst $kind], [dict get $figures $kind])}]
    }
  }
  close $report
  return $worst
}
