# tclsh tools/remove_port.tcl PORT IN.v OUT.v
# The port leaves the top module's list and its declaration becomes a wire, so its drivers stay legal.
lassign $argv port source target
set channel [open $source]
set text [read $channel]
close $channel

set header_at [regexp -indices -inline {module\s+\S+\s*\(([^;]*)\)\s*;} $text]
if {$header_at eq ""} {
    puts stderr "remove_port: no module header in $source"
    exit 1
}
lassign [lindex $header_at 1] first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
if {$port ni $names} {
    puts stderr "remove_port: $port is not a port of the first module in $source"
    exit 1
}
set names [lsearch -all -inline -exact -not $names $port]
set text [string replace $text $first $last [join $names ", "]]

set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\]} $port]\\s*;"
if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
    puts stderr "remove_port: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
