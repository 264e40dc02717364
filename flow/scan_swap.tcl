set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en [$block findBTerm scan_en]
if {[$scan_en getNet] eq "NULL"} {
  $scan_en connect [odb::dbNet_create $block scan_en]
}
set scan_en_net [$scan_en getNet]

# swap each plain flop for its scan twin
# Only DFFHQN flops are swapped. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay out of the chains. SI is left open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
