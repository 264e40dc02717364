# hand-off views read back against their level's own timing at one corner
# For a timing view the first session (COMPARE_STEP own) times the level's netlist on its
# SPEF and writes its figures, and the second (view) reads the view alone under a wrapper
# with the same ports. For the SDC of a mode the first session (constraints) times the
# netlist and SPEF with the level's constraints as the sign-off command reads them, and
# the second (delivered) with the hand-off SDC alone.
source $::env(TECH_TCL)
source [file join [file dirname [info script]] .. flow view_procs.tcl]
source [file join [file dirname [info script]] .. flow handoff_procs.tcl]
set step $::env(COMPARE_STEP)
set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set ports $::env(COMPARE_PORTS)
set figures_path $::env(COMPARE_FIGURES)
set tolerance $::env(COMPARE_TOLERANCE)

set case "$level $corner"
if {[info exists ::env(COMPARE_MODE)] && $::env(COMPARE_MODE) ne ""} {
  append case " $::env(COMPARE_MODE)"
}

proc fail {message} {
  puts "HANDOFF FAIL $::case: $message"
  exit 1
}

proc read_level {} {
  read_corner_netlist $::level $::env(COMPARE_NETLIST) $::corner $::env(COMPARE_LIBS)
}

# worst setup and hold slack of every port and of every timed endpoint in each path group
proc slack_table {} {
  set table {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set table [list port $name setup] [get_property $port slack_max]
    dict set table [list port $name hold] [get_property $port slack_min]
  }
  foreach {side check} {max setup min hold} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -digits 3 -format end]
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) \(.*\)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
        dict set table [list endpoint "$group: $endpoint" $check] $slack
      }
    }
  }
  return $table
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

if {$step eq "constraints"} {
  read_signed_off $level $::env(COMPARE_NETLIST) $corner $::env(COMPARE_LEFS) $::env(COMPARE_LIBS) \
    $::env(COMPARE_SPEF) $::env(COMPARE_SDC)

  set table [slack_table]
  set file [open $figures_path w]
  dict for {key value} $table {
    puts $file [list {*}$key $value]
  }
  close $file
  puts "HANDOFF CONSTRAINTS $case: [dict size $table] slacks of $::env(COMPARE_SDC)"
  exit 0
}

if {$step eq "delivered"} {
  # the hand-off SDC as a timer without the sign-off command reads it
  set sdc $::env(COMPARE_VIEW)
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {pattern found} {
    {(?n)^\s*source\M} "sources a file"
    {::env|\$env\(} "reads the environment"
    {at_mean_arrival|mean_clock_arrival} "calls the sign-off command's helper"
  } {
    if {[regexp $pattern $text]} {
      fail "$sdc $found"
    }
  }

  read_level
  set queries [regexp -all {\[get_(?:ports|pins|cells|nets|lib_cells) } $text]
  set found [regexp -all -inline {\[get_(ports|pins|cells|nets|lib_cells) \{([^\}]*)\}\]} $text]
  if {[llength $found] != 3 * $queries} {
    fail "$sdc names objects in a form that this check does not read"
  }
  set missing {}
  set names {}
  foreach {- kind list} $found {
    foreach name $list {
      if {[dict exists $names $kind $name]} {
        continue
      }
      dict set names $kind $name 1
      if {[llength [get_$kind -quiet $name]] == 0} {
        lappend missing "$kind $name"
      }
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] objects of $sdc are not in the netlist, [lindex $missing 0] first"
  }
  set objects [tcl::mathop::+ {*}[lmap kind [dict keys $names] {dict size [dict get $names $kind]}]]

  read_sdc $sdc
  read_spef $::env(COMPARE_SPEF)
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    fail "the sign-off command's helper was loaded"
  }
  set delivered [slack_table]

  set own {}
  set file [open $figures_path]
  while {[gets $file line] >= 0} {
    dict set own [lrange $line 0 2] [lindex $line 3]
  }
  close $file

  # table of the differences beyond the tolerance, then the verdict
  set failed {}
  set largest 0.0
  dict for {key value} $own {
    if {![dict exists $delivered $key]} {
      lappend failed [list $key $value none]
      continue
    }
    set other [dict get $delivered $key]
    # An unconstrained port reads INF, which must match exactly.
    if {[regexp {^-?[0-9.]+$} $value] && [regexp {^-?[0-9.]+$} $other]} {
      set difference [expr {abs($other - $value)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > $tolerance} {
        lappend failed [list $key $value $other]
      }
    } elseif {$value ne $other} {
      lappend failed [list $key $value $other]
    }
  }
  dict for {key value} $delivered {
    if {![dict exists $own $key]} {
      lappend failed [list $key none $value]
    }
  }
  set port_slacks [llength [lsearch -all -index 0 [dict keys $own] port]]
  set endpoint_slacks [expr {[dict size $own] - $port_slacks}]
  if {[llength $failed] > 0} {
    puts [format "%-8s %-60s %-6s %10s %10s" kind name check level hand-off]
    foreach row [lrange $failed 0 19] {
      lassign $row key value other
      puts [format "%-8s %-60s %-6s %10s %10s" {*}$key $value $other]
    }
    lassign [lindex $failed 0] key value other
    fail "[llength $failed] of [dict size $own] slacks differ by more than $tolerance ps or are missing,\
      [join $key] first ($value against $other)"
  }
  puts [format "HANDOFF PASS %s: %s read alone, %d objects all in the netlist; %d port and %d endpoint\
    slacks within %s ps (largest difference %.3f ps)" $case [file tail $sdc] $objects $port_slacks $endpoint_slacks \
    $tolerance $largest]
  exit 0
}

if {$step eq "own"} {
  read_level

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
set largest 0.0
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
    set largest [expr {max($largest, abs($difference))}]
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
puts [format "HANDOFF PASS %s %s: %d ports within %s ps (largest difference %.3f ps)" $level $corner [dict size $own] \
  $tolerance $largest]
