#!/usr/bin/env tclsh
# usage: tclsh flow/tech_setup.tcl OUTPUT_DIR
# Everything is read from the installed ASAP7 platform and only narrowed here, so the kit's own decks still apply.
# The estimates' layer RC is the exception: it comes from the project's fit in flow/layer_rc.txt.

if {[llength $argv] != 1 || ![info exists env(FLOW_HOME)]} {
    puts stderr "usage: FLOW_HOME=... tclsh [info script] OUTPUT_DIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]
set platform [file normalize $env(FLOW_HOME)/platforms/asap7]
file mkdir $out

proc slurp {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

proc spit {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

# platform make variables
set makefile [string map [list "\\\n" " "] [slurp $platform/config.mk]]
set make_vars [dict create]
foreach line [split $makefile \n] {
    if {![regexp {^\s*export\s+(\w+)\s*(\+=|\?=|=)\s*(.*)$} $line -> name op value]} continue
    set value [regsub {\s*#.*$} $value ""]
    if {$op eq "+=" && [dict exists $make_vars $name]} {
        dict append make_vars $name " $value"
    } elseif {$op ne "?=" || ![dict exists $make_vars $name]} {
        dict set make_vars $name [string trim $value]
    }
}
foreach name {DONT_USE_CELLS WC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T TECH_LEF WC_VOLTAGE BC_VOLTAGE} {
    if {![dict exists $make_vars $name]} { fail "$platform/config.mk has no $name" }
}
set lib_dir $platform/lib/NLDM

# libraries by corner, LVT first because the first Vt gives flops and clock cells
set vts {LVT SLVT}
set vt_tags {LVT L SLVT SL}
set corners {slow WC fast BC typical TC}
set libs [dict create]
foreach {corner key} $corners {
    foreach vt $vts {
        foreach template [dict get $make_vars ${key}_NLDM_LIB_FILES_T] {
            set path [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER [dict get $vt_tags $vt]] $template]
            if {![file exists $path]} { fail "missing library $path" }
            dict lappend libs $corner $path
        }
    }
}
set sram_lib $lib_dir/fakeram_256x64.lib
set sram_lef $platform/lef/fakeram_256x64.lef
foreach path [list $sram_lib $sram_lef] {
    if {![file exists $path]} { fail "missing $path" }
}

# cells of each library
set cells [dict create]
set sequential {}
foreach path [dict get $libs slow] {
    foreach {-> name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [slurp $path]] {
        dict set cells $name $path
        if {[string match *_SEQ_* [file tail $path]]} { lappend sequential $name }
    }
}
if {[dict size $cells] < 400} { fail "only [dict size $cells] cells found in the slow libraries" }

proc vt_of {cell} {
    if {[string match *_ASAP7_75t_SL $cell]} { return SLVT }
    if {[string match *_ASAP7_75t_L $cell]} { return LVT }
    return other
}

proc matching {patterns names} {
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return $found
}

# don't-use list
# the kit's list, then DFFHQx4 and DFFLQx4 (no scan twin), then every SLVT flop, latch, clock gate and clock inverter
set kit_dont_use [dict get $make_vars DONT_USE_CELLS]
set project_dont_use {DFFHQx4_* DFFLQx4_*}
set slvt_clock_cells {}
foreach name [dict keys $cells] {
    if {[vt_of $name] eq "SLVT" && ($name in $sequential || [string match CKINV* $name])} {
        lappend slvt_clock_cells $name
    }
}
set dont_use [lsort -unique [concat \
    [matching $kit_dont_use [dict keys $cells]] \
    [matching $project_dont_use [dict keys $cells]] \
    $slvt_clock_cells]]

# synthesis may place the one clock gate that the RTL names as well
set clock_gate ICGx1_ASAP7_75t_L
if {![dict exists $cells $clock_gate]} { fail "no $clock_gate in the libraries" }
set synth_dont_use [lsearch -all -inline -exact -not $dont_use $clock_gate]

# signal cells: combinational cells of both Vts that are not barred
set signal_cells {}
foreach name [lsort [dict keys $cells]] {
    if {$name in $sequential || $name in $dont_use} continue
    if {[vt_of $name] eq "other"} continue
    lappend signal_cells $name
}

# clock-tree cells: LVT buffers from x4 up, and the LVT clock gates
set clock_buffers {}
foreach size {4 8 12 16f 24} {
    set name BUFx${size}_ASAP7_75t_L
    if {![dict exists $cells $name]} { fail "no $name in the libraries" }
    lappend clock_buffers $name
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gates [lsort [matching {ICGx*_ASAP7_75t_L} [dict keys $cells]]]

# hold cells: the LVT delay cells, which the kit's *xp* pattern bars elsewhere
set hold_buffer BUFx2_ASAP7_75t_L
set hold_cells [concat $hold_buffer [lsort [matching {HB*_ASAP7_75t_L} [dict keys $cells]]]]
foreach name $hold_cells {
    if {![dict exists $cells $name]} { fail "no $name in the libraries" }
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# layers from the technology LEF
set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] [dict get $make_vars TECH_LEF]]
set layers {}
set current ""
foreach line [split [slurp $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set current $name
        set layer [dict create name $name type "" direction "" pitch "" width "" offset 0]
        continue
    }
    if {$current eq ""} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $current} {
        if {[dict get $layer type] eq "ROUTING"} { lappend layers $layer }
        set current ""
        continue
    }
    if {[regexp {^\s*TYPE\s+(\w+)\s*;} $line -> value]} { dict set layer type $value }
    if {[regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> value]} { dict set layer direction [string tolower $value] }
    if {[regexp {^\s*PITCH\s+([0-9.]+)} $line -> value]} { dict set layer pitch $value }
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && [dict get $layer width] eq ""} { dict set layer width $value }
    if {[regexp {^\s*OFFSET\s+(-?[0-9.]+)} $line -> value]} { dict set layer offset $value }
}
set layer_names [lmap layer $layers { dict get $layer name }]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$name ni $layer_names} { fail "$tech_lef has no routing layer $name" }
}

# routing ranges of both levels: partitions M1 to M6, the top M1 to M7, M8 and M9 for power only
set min_signal_layer M2
set min_clock_layer M4
set partition_max_layer M6
set top_max_layer M7

# tracks as the kit lays them, for the layers that either level routes on
set track_lines {}
foreach line [split [slurp $platform/openRoad/make_tracks.tcl] \n] {
    if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} continue
    if {$layer ni $layer_names} continue
    if {[lsearch -exact $layer_names $layer] > [lsearch -exact $layer_names $top_max_layer]} continue
    lappend track_lines "make_tracks $layer $options"
}
if {[llength $track_lines] < 7} { fail "too few tracks in the kit's make_tracks.tcl" }

# per-layer RC of the estimates
# The kit's figures give the vias, M1 and M7. The routing layers of the partition and the wire
# figures before global route come from the project's fit to the partition's extraction, because
# the kit's read the capacitance of the global routes about a sixth above it.
set layer_rc [dict create]
set via_rc {}
set signal_rc ""
foreach line [split [slurp $platform/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        dict set layer_rc $layer [list $resistance $capacitance]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        lappend via_rc $via $resistance
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance]} {
        set signal_rc [list $resistance $capacitance]
    }
}
foreach name {M2 M3 M4 M5 M6 M7} {
    if {![dict exists $layer_rc $name]} { fail "setRC.tcl has no figures for $name" }
}
if {$signal_rc eq ""} { fail "setRC.tcl has no signal wire figures" }

set fit_file [file join [file dirname [file normalize [info script]]] layer_rc.txt]
set fitted_layers {}
set clock_rc ""
foreach line [split [slurp $fit_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(layer|wire)\s+(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)$} $line -> kind name resistance capacitance]
        || !([string is double $resistance] && $resistance > 0 && [string is double $capacitance] && $capacitance > 0)} {
        fail "unparsed line in $fit_file: $line"
    }
    if {$kind eq "layer" && [dict exists $layer_rc $name]} {
        dict set layer_rc $name [list $resistance $capacitance]
        lappend fitted_layers $name
    } elseif {$kind eq "wire" && $name eq "signal"} {
        set signal_rc [list $resistance $capacitance]
    } elseif {$kind eq "wire" && $name eq "clock"} {
        set clock_rc [list $resistance $capacitance]
    } else {
        fail "unknown $kind $name in $fit_file"
    }
}
if {[lsort $fitted_layers] ne {M2 M3 M4 M5 M6} || $clock_rc eq ""} {
    fail "$fit_file must give M2 to M6 and the signal and clock wires"
}

# M8 and M9 carry only power; their sheet resistance comes from the kit's extraction rules
set rules [slurp $platform/rcx_patterns.rules]
set power_layer_resistance {}
foreach {name number} {M8 8 M9 9} {
    if {![regexp "Metal $number RESOVER 0\\s*\\nDIST count \\d+ width \\S+\\s*\\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
        fail "no resistance for $name in rcx_patterns.rules"
    }
    lappend power_layer_resistance $name $resistance
}

# written files
set rc_text ""
dict for {layer figures} $layer_rc {
    lassign $figures resistance capacitance
    append rc_text "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance\n"
}
foreach {layer resistance} $power_layer_resistance {
    append rc_text "set_layer_rc -layer $layer -resistance $resistance\n"
}
foreach {via resistance} $via_rc {
    append rc_text "set_layer_rc -via $via -resistance $resistance\n"
}
append rc_text "set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]\n"
append rc_text "set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [lindex $clock_rc 1]\n"
spit $out/set_rc.tcl $rc_text

spit $out/make_tracks.tcl "[join $track_lines \n]\n"

set layer_text ""
foreach layer $layers {
    append layer_text [format "%-4s %-10s %-6s %-6s %s\n" [dict get $layer name] [dict get $layer direction] \
        [dict get $layer pitch] [dict get $layer width] [dict get $layer offset]]
}
spit $out/layers.txt $layer_text

spit $out/dont_use.txt "[join $dont_use \n]\n"
spit $out/synth_dont_use.txt "[join $synth_dont_use \n]\n"
spit $out/signal_cells.txt "[join $signal_cells \n]\n"
spit $out/clock_cells.txt "[join [concat $clock_buffers $clock_gates] \n]\n"
spit $out/hold_cells.txt "[join $hold_cells \n]\n"

set settings [list \
    platform $platform \
    tech_lef $tech_lef \
    cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef] \
    sram_lef $sram_lef \
    slow_libs [dict get $libs slow] \
    fast_libs [dict get $libs fast] \
    typical_libs [dict get $libs typical] \
    sram_lib $sram_lib \
    slow_voltage [dict get $make_vars WC_VOLTAGE] \
    fast_voltage [dict get $make_vars BC_VOLTAGE] \
    dont_use $dont_use \
    synth_dont_use $synth_dont_use \
    clock_gate $clock_gate \
    clock_buffers $clock_buffers \
    clock_root_buffer $clock_root_buffer \
    hold_buffer $hold_buffer \
    hold_cells $hold_cells \
    tie_high $tie_high \
    tie_low $tie_low \
    min_signal_layer $min_signal_layer \
    min_clock_layer $min_clock_layer \
    partition_max_layer $partition_max_layer \
    top_max_layer $top_max_layer \
    slvt_share_limit 0.35 \
    set_rc $out/set_rc.tcl \
    make_tracks $out/make_tracks.tcl]
foreach path [concat [dict get $settings cell_lefs]] {
    if {![file exists $path]} { fail "missing $path" }
}

set tcl_text ""
dict for {key value} $settings {
    append tcl_text [list set tech($key) $value] \n
}
spit $out/tech.tcl $tcl_text

set mk_text ""
dict for {key value} $settings {
    append mk_text "TECH_[string toupper $key] := [join $value { }]\n"
}
spit $out/tech.mk $mk_text

puts "tech_setup: [llength $signal_cells] signal cells, [llength $dont_use] barred, [llength $layers] routing layers, written to $out"
