# openroad -exit -no_init scripts/check_place.tcl, with CHECK_DEF set to a placed DEF,
# CHECK_SDC to its functional constraints, and optionally CHECK_LEFS and CHECK_LIBS
# for hardened blocks. Exit 1 on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
set root [file normalize [file join [file dirname [info script]] ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# design
source $tech_dir/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  read_lef $lef
}
foreach lib [concat $tech(slow_libs) $tech(sram_lib)] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# constraints that match nothing
# The timer reports a name that matches no object as a warning with "not found", and
# every such line of the read fails the check. The messages are taken from the timer's
# string redirect, because a log file opened by log_begin receives none of them, and
# with_output_to_variable would hide an error.
set sdc_messages ""
foreach sdc $::env(CHECK_SDC) {
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc} sdc_result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  append sdc_messages $messages
  if {$sdc_error} {
    fail "constraints $sdc do not read: $sdc_result"
  }
}
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {not found|no (port|pin|net|cell|clock)s? match|does not match} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
set setup_error [catch {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
} setup_result]
set setup_report [sta::redirect_string_end]
if {$setup_error} {
  fail "check_setup does not run: $setup_result"
}
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    fail "check_setup: [string trim $line]"
  }
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
      [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] &&
        [$obox yMax] > [$box yMin]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

# supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unpowered < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unpowered
    }
  }
}
if {$unpowered > 10} {
  fail "[expr {$unpowered - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

if {$failures > 0} {
  puts "PLACE CHECK FAIL $failures"
  exit 1
}
puts "PLACE CHECK PASS [llength $macros] macros, [llength [$block getInsts]] instances"
