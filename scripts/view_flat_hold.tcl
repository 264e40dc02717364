# hold slack of the paths across the partitions' pins, one corner and one reading a session
# Run by sta. VF_KIND view times the top with the partition's Liberty view, flat with the
# partition's netlist and SPEF in every instance. Each line of VF_OUT gives a path's
# startpoint, endpoint and slack in ps, for every endpoint within 40 ps.
source $::env(TECH_TCL)
set libraries [dict get {slow slow_libs fast fast_libs typical typical_libs} $::env(VF_CORNER)]
foreach library [concat $tech($libraries) [list $tech(sram_lib)]] {
  read_liberty $library
}
if {$::env(VF_KIND) eq "view"} {
  read_liberty $::env(VF_VIEW)
} else {
  read_verilog $::env(VF_CHAN_NETLIST)
}
read_verilog $::env(VF_TOP_NETLIST)
link_design drumfish_top

# The port budgets count from the mean clock arrival, so the SDC is read again once the
# wires and the propagated clocks are in.
foreach pass {first second} {
  read_sdc $::env(VF_SDC)
  set_propagated_clock [all_clocks]
  if {$pass eq "first"} {
    read_spef $::env(VF_TOP_SPEF)
    if {$::env(VF_KIND) eq "flat"} {
      foreach partition [get_cells -filter "ref_name == drumfish_chan" *] {
        read_spef -path [get_full_name $partition] $::env(VF_CHAN_SPEF)
      }
    }
  }
}

set output [open $::env(VF_OUT) w]
foreach timing_path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 40] {
  set start [get_full_name [get_property $timing_path startpoint]]
  set end [get_full_name [get_property $timing_path endpoint]]
  if {[string match u_chan* $start] && [string match u_chan* $end]} {
    continue
  }
  puts $output [join [list $start $end [format %.2f [get_property $timing_path slack]]] \t]
}
close $output
