source [file join [file dirname [info script]] .. scan_swap.tcl]

proc insts_of_master {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# clock gates that synthesis added
# Their test enable comes from synthesis tied low, which would hold their registers still
# while the chains shift, so it joins scan_en as the scan flops' does.
set gates [insts_of_master [$block getInsts] ICGx*]
set joined 0
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  if {$net ne "NULL"} {
    set ties [insts_of_master [lmap iterm [$net getITerms] {$iterm getInst}] TIELO*]
    if {[llength $ties] != 1} {
      utl::error FLW 951 "clock gate [$inst getName] has its test enable on [$net getName], not on a tie-low cell"
    }
    $enable disconnect
    if {[llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $enable connect $scan_en_net
  incr joined
}
puts "scan: $joined clock gates of synthesis joined to scan_en"
