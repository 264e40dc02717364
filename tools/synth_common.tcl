# Each reset synchronizer keeps its own cells, so its bypass mux stays one gate and the reset tree
# starts at the synchronizer's output net. Flattened, the mux merges into the logic behind it.
proc keep_reset_bypass {} {
    set kept 0
    foreach net [get_nets -hierarchical *.rst_out_n] {
        set instance [get_cells -quiet [regsub {\.rst_out_n$} [get_full_name $net] ""]]
        if {[llength $instance] == 1 && [get_property $instance is_hierarchical]} {
            set_dont_touch $instance
            incr kept
        }
    }
    puts "reset synchronizers kept whole: $kept"
}

# cell count and area by threshold voltage, with the SLVT share of all standard cells
# macros and black boxes count apart; a black box has no area
proc write_vt_report {path slvt_limit} {
    set count [dict create LVT 0 SLVT 0 other 0 macro 0]
    set area [dict create LVT 0.0 SLVT 0.0 other 0.0 macro 0.0]
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {[string match *_ASAP7_75t_SL $name]} {
            set vt SLVT
        } elseif {[string match *_ASAP7_75t_L $name]} {
            set vt LVT
        } elseif {[string match *_ASAP7_75t_* $name]} {
            set vt other
        } else {
            set vt macro
        }
        set cell_area [get_property $cell area]
        if {$cell_area eq ""} { set cell_area 0.0 }
        dict incr count $vt
        dict set area $vt [expr {[dict get $area $vt] + $cell_area}]
    }
    set standard [expr {[dict get $count LVT] + [dict get $count SLVT] + [dict get $count other]}]
    set share [expr {$standard ? double([dict get $count SLVT]) / $standard : 0.0}]
    set channel [open $path w]
    puts $channel [format "%-6s %8s %8s %12s" vt cells share area_um2]
    foreach vt {LVT SLVT other macro} {
        set part [expr {$standard && $vt ne "macro" ? double([dict get $count $vt]) / $standard : 0.0}]
        puts $channel [format "%-6s %8d %8.3f %12.2f" $vt [dict get $count $vt] $part [dict get $area $vt]]
    }
    puts $channel [format "slvt_share %.3f limit %.2f %s" $share $slvt_limit [expr {$share <= $slvt_limit ? "met" : "MISSED"}]]
    close $channel
}
