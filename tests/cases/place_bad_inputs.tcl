# openroad -exit -no_init tests/cases/place_bad_inputs.tcl, with DEF_FILE and SDC_FILE set to
# the placed DEF and its constraints, and BAD_DEF_FILE and BAD_SDC_FILE to the copies
set root [file normalize [file join [file dirname [info script]] .. ..]]
# the technology set-up of the build folder that make names, the release's by default
set tech_dir [file join $root [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]]
source $tech_dir/tech.tcl
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(sram_lef)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# lane 0's error SRAM moved onto its pattern SRAM
foreach inst [$block getInsts] {
  foreach name {pat0 err0} {
    if {[[$inst getMaster] isBlock] && [string match *u_$name* [$inst getName]]} {
      set $name $inst
    }
  }
}
$err0 setPlacementStatus PLACED
$err0 setLocation {*}[$pat0 getLocation]

# the first lock-up latch taken off its power net
[[$block findInst scan_lockup0] findITerm VDD] disconnect

write_def $::env(BAD_DEF_FILE)

# the collect bus output delays aimed at a port that does not exist, which also leaves
# the cl_ outputs unconstrained
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
set bad [string map {{[get_ports cl_*]} {[get_ports cl_acknowledge]}} $constraints]
if {$bad eq $constraints} {
  error "the constraints have no output delay on \[get_ports cl_*\] to retarget"
}
set channel [open $::env(BAD_SDC_FILE) w]
puts -nonewline $channel $bad
close $channel
