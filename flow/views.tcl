# partition hand-off views from one database, one view a session
# VIEW is lef, slow, fast or typical. A timing view is written with the libraries of its
# corner alone, because with several corners loaded every view takes the slow
# clock-to-output. With VIEW_SPEF set, the database is the routed one and the view is
# timed on its extracted wires with the clock tree propagated, so that every arc and the
# clock insertion are those of the built tree.
source $::env(TECH_TCL)
source [file join [file dirname [info script]] view_procs.tcl]
set view $::env(VIEW)
set design drumfish_chan

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

if {$view eq "lef"} {
  # abstract
  # Every layer in use is closed over the whole outline, except M6: the partition keeps
  # M6 to its south two thirds, where its straps are the supply pins, so the abstract
  # closes M6 only between and beside the straps and leaves the spine band open.
  set draft $::env(VIEW_FILE).draft
  write_abstract_lef -bloat_occupied_layers $draft

  set band_bottom ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      set band_bottom [$box yMin]
    }
  }
  if {$band_bottom eq ""} {
    utl::error FLW 941 "the partition has no M6 obstruction over its spine band"
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$box yMax] > $band_bottom} {
          utl::error FLW 942 "supply strap of [$net getName] on M6 reaches into the spine band"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 943 "the partition has no M6 supply straps"
  }

  # The abstract closes M6 below the band only, so a routed wire or via on M6 in the band
  # would stand under the top's spine unseen.
  set m6 [[ord::get_db_tech] findLayer M6]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set intruders {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape yMax] <= $band_bottom} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set on_m6 [expr {$via ne "NULL" && ([$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6)}]
      } else {
        set on_m6 [expr {[$shape getTechLayer] eq $m6}]
      }
      if {$on_m6} {
        lappend intruders [$net getName]
        break
      }
    }
  }
  if {[llength $intruders] > 0} {
    utl::error FLW 947 "[llength $intruders] nets have M6 in the spine band, [lindex $intruders 0] first"
  }
  set straps [lsort -integer -index 1 $straps]
  lassign [lindex $straps 0] strap_left - strap_right -
  foreach strap $straps {
    if {[lindex $strap 0] != $strap_left || [lindex $strap 2] != $strap_right} {
      utl::error FLW 944 "M6 straps of unequal span: $strap"
    }
  }

  set die [$block getDieArea]
  set closed [list [list [$die xMin] [$die yMin] $strap_left $band_bottom] \
    [list $strap_right [$die yMin] [$die xMax] $band_bottom]]
  set y [$die yMin]
  foreach strap $straps {
    if {[lindex $strap 1] > $y} {
      lappend closed [list $strap_left $y $strap_right [lindex $strap 1]]
    }
    set y [expr {max($y, [lindex $strap 3])}]
  }
  if {$band_bottom > $y} {
    lappend closed [list $strap_left $y $strap_right $band_bottom]
  }
  set m6 "    LAYER M6 ;\n"
  foreach rect $closed {
    append m6 "     RECT  [join [lmap value $rect {microns $value}] { }] ;\n"
  }

  set file [open $draft]
  set text [read $file]
  close $file
  if {![regsub {    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text $m6 text]} {
    utl::error FLW 945 "the abstract has no M6 obstruction to replace"
  }
  set file [open $::env(VIEW_FILE) w]
  puts -nonewline $file $text
  close $file
  file delete $draft
  puts [format "abstract: %s x %s um, band above %s um open on M6, %d M6 supply straps" \
    [microns [$die dx]] [microns [$die dy]] [microns $band_bottom] [llength $straps]]
  exit
}

# libraries of the corner
set libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $view]
foreach library [concat $tech($libraries) [list $tech(sram_lib)]] {
  read_liberty $library
}

# constraints without the driving cells
# The driver at a port would be counted into every arc of the view and again at the
# top, so those lines are dropped from a copy of the functional SDC.
set sdc $::env(VIEW_FILE).sdc
write_sdc_without_drivers $::env(VIEW_SDC) $sdc
read_sdc $sdc

# parasitics: extracted on a routed database, else estimated on a placed one
# The constraints are read once more after the extracted wires, with the tree built, so
# that the port budgets count from the mean clock arrival as at sign-off. The wires are
# then read again, because loads set after them are timed wrongly until they are.
source $tech(set_rc)
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set parasitics "extracted parasitics, propagated clocks"
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(VIEW_SPEF)
} elseif {$placed} {
  set parasitics "placement parasitics"
  estimate_parasitics -placement
} else {
  set parasitics "no parasitics"
}

write_timing_model -library_name ${design}_$view -cell_name $design $::env(VIEW_FILE)
file delete $sdc

# outputs held by a tie cell
# The model gives them no arc, so the top would see its ports behind them as unconstrained.
# Each gets its constant as the pin's function, which the top's timer propagates. The tie
# may stand behind buffers and inverters.
set constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set level [tied_level [$bterm getNet]]
    if {$level ne ""} {
      dict set constants [$bterm getName] $level
    }
  }
}
set file [open $::env(VIEW_FILE)]
set text [read $file]
close $file
dict for {pin value} $constants {
  set head "pin(\"$pin\") \{\n"
  set at [string first $head $text]
  if {$at < 0} {
    utl::error FLW 946 "the timing view has no pin $pin"
  }
  set at [expr {$at + [string length $head]}]
  set text "[string range $text 0 $at-1]      function : \"$value\";\n[string range $text $at end]"
}
set file [open $::env(VIEW_FILE) w]
puts -nonewline $file $text
close $file
# clock arrivals at the registers
# The top balances its own registers to the partition's mean arrival and holds the latest
# one to the insertion limit. Both stand beside the view, midway between early and late,
# as the port budgets count them.
set file [open [file rootname $::env(VIEW_FILE)].clocks w]
set figures {}
foreach clock {phy_clk rclk0 rclk1} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 948 "no register arrival of $clock"
  }
  set line [format "%s %d %.1f %.1f %.1f" $clock [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
  puts $file $line
  lappend figures $line
}
close $file
puts "timing view: $view corner, [dict size $constants] outputs held constant, $parasitics;\
  clock, registers, mean, earliest and latest arrival (ps): [join $figures {; }]"
