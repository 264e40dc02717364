set root [file normalize [file join [file dirname [info script]] ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
source $tech_dir/tech.tcl
set layout $::env(RC_DEF)
set spef $::env(RC_SPEF)
set report $::env(RC_REPORT)
set sdc [expr {[info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "$root/constraints/chan_func.sdc"}]
set endpoint_count 200
set limit 20.0

# Each parasitic set is timed in a session of its own, because the port budgets count from the
# mean clock arrival as the constraints are read, and a second read would add to the first.
if {![info exists ::env(RC_PASS)]} {
  foreach path [list $layout $spef $sdc] {
    if {![file readable $path]} {
      puts "RC CORRELATION FAIL: cannot read $path"
      exit 1
    }
  }

  # layout of the sign-off run
  # Extracted parasitics from sign-off belong to the layout that it read, whose digest stands in
  # its report.
  if {[info exists ::env(RC_SIGNOFF_REPORT)]} {
    package require json
    set file [open $::env(RC_SIGNOFF_REPORT)]
    set inputs [dict get [json::json2dict [read $file]] inputs]
    close $file
    set layouts [lsearch -all -inline -glob [dict keys $inputs] *.def]
    if {[llength $layouts] != 1} {
      puts "RC CORRELATION FAIL: the sign-off report names [llength $layouts] layouts, not one"
      exit 1
    }
    set digest [lindex [exec sha256sum $layout] 0]
    if {$digest ne [dict get $inputs [lindex $layouts 0]]} {
      puts "RC CORRELATION FAIL: $layout is not the layout that the sign-off run extracted"
      exit 1
    }
  }

  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set slacks {}
  foreach pass {extracted estimated} {
    set ::env(RC_PASS) $pass
    set table $report.$pass.tsv
    file delete $table
    if {[catch {exec $openroad -exit -no_init -no_splash -threads 2 [info script] > $report.$pass.log 2>@1}]
        || ![file exists $table]} {
      puts "RC CORRELATION FAIL: the $pass timing did not finish, see $report.$pass.log"
      exit 1
    }
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] name clock slack
      dict set slacks $pass $name [list $clock $slack]
    }
    close $file
  }

  # worst endpoints on the extracted parasitics
  set worst [lsort -real -index 1 [lmap {name value} [dict get $slacks extracted] {
    list $name [lindex $value 1] [lindex $value 0]
  }]]
  if {[llength $worst] < $endpoint_count} {
    puts "RC CORRELATION FAIL: only [llength $worst] timed endpoints on the extracted parasitics"
    exit 1
  }
  set output [open $report w]
  puts $output "layout     $layout"
  puts $output "estimated  global routes of this session, layer RC of the technology set-up"
  puts $output "extracted  $spef"
  puts $output "corner     slow, setup, clocks propagated, difference = estimated - extracted\n"
  puts $output [format "%-64s %-8s %10s %10s %11s" endpoint clock "estimated" "extracted" "difference"]
  set largest ""
  set over 0
  set missing 0
  set total 0.0
  foreach entry [lrange $worst 0 [expr {$endpoint_count - 1}]] {
    lassign $entry name extracted clock
    if {![dict exists $slacks estimated $name]} {
      puts $output [format "%-64s %-8s %10s %10.1f %11s" $name $clock untimed $extracted ""]
      incr missing
      continue
    }
    set estimated [lindex [dict get $slacks estimated $name] 1]
    set difference [expr {$estimated - $extracted}]
    set total [expr {$total + $difference}]
    if {abs($difference) > $limit} {
      incr over
    }
    if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
      set largest [list $name $difference $estimated $extracted]
    }
    puts $output [format "%-64s %-8s %10.1f %10.1f %11.1f" $name $clock $estimated $extracted $difference]
  }
  if {$largest eq ""} {
    close $output
    puts "RC CORRELATION FAIL: no endpoint is timed on both parasitic sets"
    exit 1
  }
  lassign $largest name difference estimated extracted
  set verdict [expr {$over == 0 && $missing == 0 ? "PASS" : "FAIL"}]
  set summary [format "RC CORRELATION %s: largest difference %+.1f ps (target %.0f ps) at %s,\
    estimated %.1f against extracted %.1f; mean %+.1f ps; %d of %d endpoints over the target, %d untimed" \
    $verdict $difference $limit $name $estimated $extracted [expr {$total / ($endpoint_count - $missing)}] \
    $over $endpoint_count $missing]
  puts $output "\n$summary"
  close $output
  puts $summary
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# design at the slow corner
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
foreach lib [concat $tech(slow_libs) $tech(sram_lib)] {
  read_liberty $lib
}
read_def $layout

# parasitics
# The estimate repeats the flow's global route on this layout.
if {$::env(RC_PASS) eq "estimated"} {
  source $tech(set_rc)
  source $root/scripts/global_route_setup.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $spef

  # An unannotated driver without a load is harmless; one with loads means the SPEF belongs to
  # another layout.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set block [ord::get_db_block]
    set driver [$block findBTerm $name]
    if {$driver eq "NULL"} {
      set driver [$block findITerm $name]
    }
    if {$driver eq "NULL"} {
      puts "ERROR: unannotated driver $name is not in the layout"
      exit 1
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    incr loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {$loads > 0} {
      puts "ERROR: driver $name has loads but no parasitics in $spef"
      exit 1
    }
  }
}

# constraints as the flow reads them after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of every late endpoint, in ps
set slacks {}
foreach timing_path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $timing_path endpoint]]
  set slack [get_property $timing_path slack]
  if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
    set clock [get_property $timing_path endpoint_clock]
    dict set slacks $name [list [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] $slack]
  }
}
set table [open $report.$::env(RC_PASS).tsv w]
dict for {name value} $slacks {
  puts $table [join [list $name {*}$value] \t]
}
close $table
