# hand-off views from a level's final database or netlist, one view a session
# The partition's abstract is the one that the top was built with, and its timing views are
# written by flow/views.tcl on the SPEF of the set, so only its netlist is written here.
source $::env(TECH_TCL)
source [file join [file dirname [info script]] view_procs.tcl]
source [file join [file dirname [info script]] handoff_procs.tcl]
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)

if {$view eq "sdc"} {
  # constraints of one mode at one corner, as plain SDC
  set corner $::env(HANDOFF_CORNER)
  set design [file rootname [file tail $::env(HANDOFF_NETLIST)]]
  read_signed_off $design $::env(HANDOFF_NETLIST) $corner $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) \
    $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)

  set draft $output.draft
  write_sdc -no_timestamp -digits 6 $draft
  set file [open $draft]
  set text [read $file]
  close $file
  file delete $draft

  # The tool's banner and rules give way to a note of where the file came from.
  set kept {}
  foreach line [split [string trimright $text] "\n"] {
    if {![regexp {^#+$|^# Created by write_sdc} $line]} {
      lappend kept $line
    }
  }
  set units [lmap quantity {time capacitance} {
    string cat [sta::unit_scale_abbreviation $quantity] [sta::unit_suffix $quantity]
  }]
  set file [open $output w]
  puts $file "# $design, $::env(HANDOFF_MODE) mode, $corner corner"
  puts $file "# Written by make handoff from $::env(HANDOFF_SDC) on the routed netlist and its SPEF"
  puts $file "# of this corner, with the clock tree propagated. Port budgets count from the clock arrival"
  puts $file "# at their reference pin."
  puts $file "set_units -time [lindex $units 0] -capacitance [lindex $units 1]"
  puts $file [join $kept "\n"]
  close $file

  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  puts "constraints: $design, $::env(HANDOFF_MODE) mode, $corner corner, $delays port delays against\
    [llength $references] reference pins"
  exit
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

if {$view eq "netlist"} {
  # Tap, fill and decoupling cells have no function and no timing view, so the netlist
  # leaves them out as the sign-off command's does.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $output
  puts "netlist: $design, [llength [$block getInsts]] instances in the database, [llength $physical]\
    physical cell types left out"
  exit
}

if {$view eq "lef"} {
  # abstract
  # Every layer in use is closed over the whole outline except M9, which carries only
  # the supply straps that are the pins, so the chip sees M9 free beside them. Signal
  # routes stop at M7, and a signal wire above it would stand unseen.
  set draft $output.draft
  write_abstract_lef -bloat_occupied_layers $draft

  set limit [[[ord::get_db_tech] findLayer $tech(top_max_layer)] getRoutingLevel]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        utl::error FLW 963 "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      }
    }
  }

  set file [open $draft]
  set text [read $file]
  close $file
  if {![regsub {    LAYER M9 ;\n(     RECT [^\n]*\n)+(  END\n)} $text {\2} text]} {
    utl::error FLW 964 "the abstract has no M9 obstruction to open"
  }
  set file [open $output w]
  puts -nonewline $file $text
  close $file
  file delete $draft

  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    utl::error FLW 961 "$design has no M9 supply straps for its abstract"
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "abstract: %s, %.3f x %.3f um, M9 open beside %d supply straps" $design \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $straps]
  exit
}

# libraries of the corner alone, the partition's view of that corner among them
set libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $view]
foreach library [concat $tech($libraries) [list $tech(sram_lib)] $::env(HANDOFF_LIBS)] {
  read_liberty $library
}

# constraints without the driving cells
set sdc $output.sdc
write_sdc_without_drivers $::env(HANDOFF_SDC) $sdc

# The constraints are read once more after the extracted wires, with the tree built, so
# that the port budgets count from the mean clock arrival as at sign-off. The wires are
# then read again, because loads set after them are timed wrongly until they are.
source $tech(set_rc)
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$view -cell_name $design $output
file delete $sdc

# outputs held constant
# The model gives a constant output no arc, so the chip would see it as unconstrained.
# Each gets its constant as the pin's function, which the chip's timer propagates. The
# constant comes from a tie cell, or from a partition output that the partition's own
# view gives a constant function, behind buffers and inverters.
set partition_constants {}
foreach library $::env(HANDOFF_LIBS) {
  set file [open $library]
  set text [read $file]
  close $file
  foreach {- pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\n\s*function : "([01])";} $text] {
    dict set partition_constants $pin $value
  }
}

set file [open $output]
set text [read $file]
close $file
set held 0
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set head "pin(\"$name\") \{\n"
  set at [string first $head $text]
  if {$at < 0} {
    utl::error FLW 962 "the timing view has no pin $name"
  }
  set end [string first "pin(" $text [expr {$at + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  if {[string first "timing()" [string range $text $at $end]] >= 0} {
    continue
  }
  set level [tied_level [$bterm getNet] [dict create drumfish_chan $partition_constants]]
  if {$level eq ""} {
    lappend bare $name
    continue
  }
  set at [expr {$at + [string length $head]}]
  set text "[string range $text 0 $at-1]      function : \"$level\";\n[string range $text $at end]"
  incr held
}
if {[llength $bare] > 0} {
  utl::error FLW 965 "[llength $bare] outputs have neither an arc nor a constant, [lindex $bare 0] first"
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "timing view: $design, $view corner, extracted parasitics, propagated clocks; $held outputs held constant"
