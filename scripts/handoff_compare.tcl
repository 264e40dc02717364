# timing views read back against their level's own timing at one corner
# The first session (COMPARE_STEP own) times the level's netlist on its SPEF and writes
# its figures, and the second reads the view alone under a wrapper with the same ports.
source $::env(TECH_TCL)
source [file join [file dirname [info script]] .. flow view_procs.tcl]
set step $::env(COMPARE_STEP)
set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set ports $::env(COMPARE_PORTS)
set figures_path $::env(COMPARE_FIGURES)
set tolerance $::env(COMPARE_TOLERANCE)

proc fail {message} {
  puts "HANDOFF FAIL $::level $::corner: $message"
  exit 1
}

# one figure from the timer's report of a single path
proc path_figure {arguments field} {
  with_output_to_variable text [list report_checks {*}$arguments -digits 3 -format full]
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  switch $field {
    arrival {set pattern {([-0-9.]+)\s+data arrival time}}
    slack {set pattern {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)}}
  }
  if {![regexp $pattern $text -> value]} {
    fail "unreadable report for $arguments"
  }
  return $value
}

# An output's figures are its latest and earliest arrival after the clock edge at the
# clock port, an input's its setup and hold slack with an input delay of 0.
proc measure {clock_of} {
  set found {}
  foreach port $::ports {
    set object [get_ports -quiet $port]
    if {[llength $object] != 1} {
      fail "no port $port"
    }
    set clock [dict get $clock_of $port]
    if {[get_property $object direction] eq "output"} {
      unset_output_delay $object
      set_output_delay 0 -clock $clock $object
      set late [path_figure [list -to $object -path_delay max] arrival]
      set early [path_figure [list -to $object -path_delay min] arrival]
      dict set found $port [list output $clock $late $early]
    } else {
      unset_input_delay $object
      set_input_delay 0 -clock $clock $object
      set setup [path_figure [list -from $object -path_delay max] slack]
      set hold [path_figure [list -from $object -path_delay min] slack]
      dict set found $port [list input $clock $setup $hold]
    }
  }
  return $found
}

if {$step eq "own"} {
  # the level as built, with the libraries of the corner alone
  set libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $corner]
  foreach library [concat $tech($libraries) [list $tech(sram_lib)] $::env(COMPARE_LIBS)] {
    read_liberty $library
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design $level

  # the functional constraints without driving cells, read as the view was written
  set sdc $figures_path.sdc
  write_sdc_without_drivers $::env(COMPARE_SDC) $sdc
  read_sdc $sdc
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(COMPARE_SPEF)
  file delete $sdc
  set_propagated_clock [all_clocks]

  # each port's clock, as the constraints give it
  set clock_of {}
  foreach port $ports {
    set object [get_ports -quiet $port]
    if {[llength $object] != 1} {
      fail "no port $port"
    }
    if {[get_property $object direction] eq "output"} {
      with_output_to_variable text [list report_checks -to $object -path_delay max -format full]
    } else {
      with_output_to_variable text [list report_checks -from $object -path_delay max -format full]
    }
    set clock ""
    foreach candidate [get_clocks *] {
      set name [get_property $candidate full_name]
      if {[regexp "clock $name \\((rise|fall) edge\\)" $text]} {
        set clock $name
        break
      }
    }
    if {$clock eq ""} {
      fail "no clock found for $port"
    }
    dict set clock_of $port $clock
  }

  set file [open $figures_path w]
  foreach clock [get_clocks *] {
    set source [get_property $clock sources]
    puts $file [list clock [get_property $clock full_name] [get_property $clock period] \
      [get_full_name [lindex $source 0]]]
  }
  dict for {port values} [measure $clock_of] {
    puts $file [list port $port {*}$values]
  }
  close $file
  puts "HANDOFF OWN $level $corner: [llength $ports] ports timed"
  exit 0
}

# the view under a wrapper that repeats the level's ports
read_liberty $::env(COMPARE_VIEW)
set netlist [open $::env(COMPARE_NETLIST)]
set declarations {}
set names {}
set in_module 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module $level\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
      $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {$in_module && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  fail "no port declarations of $level in $::env(COMPARE_NETLIST)"
}
set wrapper $figures_path.wrapper.v
set file [open $wrapper w]
puts $file "module handoff_wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_view ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

# clocks, uncertainty, loads and derates as in the level's constraints
set file [open $figures_path]
set own {}
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    clock {
      lassign $line - name period source
      create_clock -name $name -period $period [get_ports $source]
    }
    port {
      dict set own [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $file
# The view carries the level's clock insertion as clock tree path arcs on its clock pins,
# which count only on a propagated clock.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 4 [all_outputs]

# The view's delay and clock tree arcs are written without the 5% on-chip variation, and
# its setup and hold arcs with it, so a user derates cell delays as the top's constraints
# do for the partitions.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set clock_of {}
dict for {port values} $own {
  dict set clock_of $port [lindex $values 1]
}
set view [measure $clock_of]

# table and verdict
set failed {}
puts [format "%-26s %-8s %-10s %-24s %10s %10s %8s" port kind clock figure level view diff]
dict for {port values} $own {
  lassign $values direction clock first second
  lassign [dict get $view $port] - - view_first view_second
  set kinds [expr {$direction eq "output" ? {{clock-to-output, late} {clock-to-output, early}} : {{setup slack} {hold slack}}}]
  foreach kind $kinds own_value [list $first $second] view_value [list $view_first $view_second] {
    # A figure without a path compares nothing, so it fails even where both lack it.
    if {$own_value eq "" || $view_value eq ""} {
      set shown [expr {$own_value eq "" ? "none" : $own_value}]
      set shown_view [expr {$view_value eq "" ? "none" : $view_value}]
      puts [format "%-26s %-8s %-10s %-24s %10s %10s %8s" $port $direction $clock $kind $shown $shown_view "--"]
      lappend failed "$port $kind has no path in [expr {$own_value eq "" ? "the level" : "the view"}]"
      continue
    }
    set difference [expr {$view_value - $own_value}]
    puts [format "%-26s %-8s %-10s %-24s %10.1f %10.1f %8.1f" $port $direction $clock $kind $own_value $view_value \
      $difference]
    if {abs($difference) > $tolerance} {
      lappend failed [format "%s %s differs by %.1f ps" $port $kind $difference]
    }
  }
}
if {[llength $failed] > 0} {
  fail "[llength $failed] arcs beyond $tolerance ps, [lindex $failed 0] first"
}
puts "HANDOFF PASS $level $corner: [dict size $own] ports within $tolerance ps"
