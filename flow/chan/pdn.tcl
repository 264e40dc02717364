set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M6 straps, which are the partition's supply pins, stop below the north third. Cells
# there draw through M5 alone, hence the wide and close M5 straps. The straps take the
# layer's widest table width, because the top feeds each one through the V6 arrays of
# its M7 crossings and the strap carries the current sideways between them.
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0
set band_bottom [expr {$die_height * 2.0 / 3.0 - [$core yMin] / double($dbu)}]
set m6_pair_height [expr {2 * $m6_width + $m6_spacing}]
set m6_pairs [expr {int(($band_bottom - $m6_offset - $m6_pair_height) / $m6_pitch) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_pairs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The M5 straps of the core grid cross the macros, which block M1 to M4 only. 3 mW a
# macro leaves on its M4 pins through eight strap pairs, about 1.5 mV along the part of
# the macro above the last M6 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
