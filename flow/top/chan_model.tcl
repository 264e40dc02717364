# tclsh flow/top/chan_model.tcl VIEW INSERTION PIN_CAP MODEL
# A timing view of the partition written before its clock tree has every phy_clk arc
# measured from ideal clocks inside, and the whole unbuffered clock net on its clock pins.
# From the clock tree on, the top is timed and balanced against a copy in which the
# partition's phy_clk tree is assumed: INSERTION ps at its registers, behind a pin of
# PIN_CAP fF. Clock-to-output and hold arcs grow by the insertion and setup arcs shrink by
# it. The lane clock pins get the same capacitance, and their arcs stay as they are. A
# view that already shows a tree is copied as it is.
lassign $argv view insertion pin_cap model

set file [open $view]
set lines [split [read $file] "\n"]
close $file

proc shift_values {line offset} {
  set out ""
  set rest $line
  while {[regexp -indices {"([-0-9.eE,+ ]+)"} $rest whole inner]} {
    set numbers [split [string range $rest {*}$inner] ,]
    set shifted [join [lmap number $numbers {format %.2f [expr {$number + $offset}]}] ,]
    append out [string range $rest 0 [lindex $whole 0]] $shifted "\""
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return $out$rest
}

# a view with a tree keeps it
set text [join $lines "\n"]
if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> tree] && $tree > 0} {
  file copy -force $view $model
  puts "partition model: $view shows a clock tree of $tree ps and is copied"
  exit
}

set out {}
set pin ""
set depth 0
set timing_depth -1
set offset 0
set shifted 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_depth -1
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_depth $depth
    set related ""
    set kind ""
    set offset 0
  }
  if {$timing_depth >= 0} {
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
      if {$kind in {min_clock_tree_path max_clock_tree_path} && $pin eq "phy_clk"} {
        set offset $insertion
      } elseif {$related eq "phy_clk"} {
        set signs {rising_edge 1 hold_rising 1 setup_rising -1}
        if {[dict exists $signs $kind]} {
          set offset [expr {[dict get $signs $kind] * $insertion}]
        }
      }
    }
    if {$offset != 0 && [regexp {^\s*(values\(|")} $line] && ![info exists transition]} {
      set line [shift_values $line $offset]
      incr shifted
    }
  }
  if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set transition 1
  }
  if {[info exists transition] && [regexp {\}} $line]} {
    unset transition
  }
  if {$pin in {phy_clk rclk0 rclk1} && $timing_depth < 0} {
    regsub {^(\s*(rise_|fall_)?capacitance\s*:\s*)[-0-9.]+} $line "\\1$pin_cap" line
    regsub {^(\s*(rise|fall)_capacitance_range\s*)\([^)]*\)} $line "\\1($pin_cap, $pin_cap)" line
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
  }
  lappend out $line
}

set file [open $model w]
puts -nonewline $file [join $out "\n"]
close $file
puts "partition model: $insertion ps of tree and a $pin_cap fF clock pin assumed, $shifted table lines shifted"
