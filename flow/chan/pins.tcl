set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set track 0.048

proc bits {name msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# south edge, slice order from west to east
# A DQ or DMI slice carries its read and write data, one bit a beat, then its read and
# write delay codes. The strobe slice carries rclk, valid, the strobe controls and its
# five codes.
proc lane_slices {lane} {
  set pins {}
  for {set dq 0} {$dq < 8} {incr dq} {
    for {set beat 0} {$beat < 8} {incr beat} {
      lappend pins "rx${lane}_dq\[[expr {8 * $beat + $dq}]\]"
    }
    for {set beat 0} {$beat < 8} {incr beat} {
      lappend pins "tx${lane}_dq\[[expr {8 * $beat + $dq}]\]"
    }
    lappend pins {*}[bits dly_rd$lane [expr {10 * $dq + 9}] [expr {10 * $dq}]]
    lappend pins {*}[bits dly_wr$lane [expr {10 * $dq + 9}] [expr {10 * $dq}]]
  }
  lappend pins {*}[bits rx${lane}_dmi 7 0] {*}[bits tx${lane}_dmi 7 0]
  lappend pins {*}[bits dly_rd$lane 89 80] {*}[bits dly_wr$lane 89 80]
  lappend pins rclk$lane rx${lane}_valid
  lappend pins {*}[bits tx${lane}_oe 7 0] {*}[bits tx${lane}_wck 7 0] {*}[bits tx${lane}_rden 7 0]
  lappend pins {*}[bits dly_dqs$lane 49 0]
  return $pins
}

set south [lane_slices 0]
lappend south {*}[bits ca_ca 13 0] {*}[bits ca_cs 3 0] ca_ck_en ca_reset_n
lappend south {*}[bits dly_ca 99 0] {*}[bits dly_upd 2 0]
lappend south {*}[lane_slices 1]

# north edge, west to east
# Each lane's DFI data stands above the lane, grouped by DQ pin as the slices are;
# commands, handshakes, the bus, the clock and scan take the middle.
proc lane_dfi {lane} {
  set pins {}
  for {set dq 0} {$dq < 8} {incr dq} {
    for {set beat 0} {$beat < 8} {incr beat} {
      set bit [expr {16 * $beat + 8 * $lane + $dq}]
      lappend pins "dfi_wrdata\[$bit\]" "dfi_rddata\[$bit\]"
    }
  }
  for {set beat 0} {$beat < 8} {incr beat} {
    set bit [expr {2 * $beat + $lane}]
    lappend pins "dfi_wrdata_mask\[$bit\]" "dfi_rddata_dbi\[$bit\]"
  }
  return $pins
}

set north [lane_dfi 0]
lappend north {*}[bits dfi_address 13 0] {*}[bits dfi_cs 3 0] dfi_reset_n dfi_dram_clk_disable
lappend north dfi_wrdata_en dfi_rddata_en dfi_rddata_valid
lappend north dfi_init_start dfi_init_complete dfi_ctrlupd_req dfi_ctrlupd_ack
lappend north dfi_phyupd_req {*}[bits dfi_phyupd_type 1 0] dfi_phyupd_ack
lappend north dfi_phymstr_req {*}[bits dfi_phymstr_cs_state 1 0] {*}[bits dfi_phymstr_type 1 0]
lappend north dfi_phymstr_ack dfi_lp_ctrl_req dfi_lp_data_req {*}[bits dfi_lp_wakeup 3 0]
lappend north dfi_lp_ack dfi_error
lappend north phy_rst_n phy_clk scan_en scan_mode {*}[bits scan_in 3 0] {*}[bits scan_out 3 0]
lappend north bc_sel bc_write {*}[bits bc_addr 11 0] {*}[bits bc_wdata 31 0]
lappend north cl_ack {*}[bits cl_rdata 31 0] {*}[bits cl_status 7 0]
lappend north {*}[lane_dfi 1]

# every port once
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [concat $south $north]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 911 "a port is listed twice in the pin order"
}
foreach port $ports {
  if {$port ni $listed} {
    utl::error FLW 912 "port $port has no place in the pin order"
  }
}
foreach port $listed {
  if {$port ni $ports} {
    utl::error FLW 913 "pin order names $port, which the netlist lacks"
  }
}

# one row of pins an edge, on M5 at a whole number of tracks
proc place_row {pins y} {
  upvar die_width die_width track track
  set pitch [expr {floor($die_width / ([llength $pins] + 1) / $track) * $track}]
  if {$pitch < 3 * $track} {
    utl::error FLW 914 "[llength $pins] pins do not fit the edge at three tracks apart"
  }
  set x [expr {round(($die_width - $pitch * ([llength $pins] - 1)) / 2.0 / $track) * $track + 0.012}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

place_row $south 0.096
place_row $north [expr {$die_height - 0.096}]
