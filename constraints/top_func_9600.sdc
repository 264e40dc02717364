# the top at the LPDDR5X-9600 speed grade: phy_clk and each rclk at 1200 MHz
# times in ps, loads in fF

# clocks
set phy_period 833.3
set apb_period 10000
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        create_clock -name ch${channel}_rclk${lane} -period $phy_period [get_ports ch${channel}_rclk${lane}]
    }
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation; the partitions' views already carry the SRAM derate
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan controls
# The layout flow sets SDC_SCAN_FREE and leaves both controls free, so that shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
    # functional mode: the chains never shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: the reset synchronizers drive the resets
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Both controls are constant in each sign-off mode, which holds them by case analysis, and
    # only their own paths are cut here: with scan_en free the flow still times both inputs of
    # every scan flop. Left free, scan_mode would start a phy_clk path through the reset
    # synchronizers' outputs to apb_pready and apb_pslverr, and scan_en one to the scan enables
    # of the pclk flops near the west edge, both of which the phy_clk to pclk crossing bound
    # then reads.
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set phy [at_mean_arrival phy_clk]
set apb [at_mean_arrival pclk]

# dfi, north edge: the 8533 grade's 375 ps scaled by the period and rounded up, since the
# controller closes at the same clock
set dfi_budget 334
set dfi_in [get_ports -filter "direction == input" ch*_dfi_*]
set dfi_out [get_ports -filter "direction == output" ch*_dfi_*]
set_input_delay {*}$phy -max $dfi_budget $dfi_in
set_input_delay {*}$phy -min 0 $dfi_in
set_output_delay {*}$phy -max $dfi_budget $dfi_out
set_output_delay {*}$phy -min 0 $dfi_out

# slice read data, each lane on its own rclk
# The slices are the same parts at the same corner, so their budgets stay in ps at the grade.
# The strobe slice's rclk_out reaches the lane's slices and this port together (integration
# notes), so the slices launch on the port's edge: the budget counts from the port, not from
# the mean arrival at the capture registers deep in the partition.
foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        set lane_clock [list -clock ch${channel}_rclk${lane}]
        set_input_delay {*}$lane_clock -max 470 [get_ports ch${channel}_rx${lane}_*]
        set_input_delay {*}$lane_clock -min 0 [get_ports ch${channel}_rx${lane}_*]
    }
}

# write data, strobe control, CA and delay codes to the slices
set slice_out [get_ports {ch*_tx* ch*_ca_* ch*_dly_*}]
set_output_delay {*}$phy -max 420 $slice_out
set_output_delay {*}$phy -min 0 $slice_out

# apb and the interrupt, west edge
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan controls are static, so they get the whole period
set_input_delay {*}$phy -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$phy -min 0 [get_ports {scan_en scan_mode}]

# scan chains, which this mode never shifts: the dfi budget, as in the partitions
set scan_budget $dfi_budget
foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        set lane_clock [list -clock ch${channel}_rclk${lane}]
        set chain [get_ports "scan_in\[[expr {4 * $channel + $lane}]\]"]
        set_input_delay {*}$lane_clock -max $scan_budget $chain
        set_input_delay {*}$lane_clock -min 0 $chain
    }
    set chains [get_ports "scan_in\[[expr {4 * $channel + 2}]\] scan_in\[[expr {4 * $channel + 3}]\]"]
    set_input_delay {*}$phy -max $scan_budget $chains
    set_input_delay {*}$phy -min 0 $chains
}
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[32]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[32]}]
set_input_delay {*}$phy -max $scan_budget [get_ports {scan_in[33]}]
set_input_delay {*}$phy -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[32]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[32]}]
set phy_chain_ends {}
for {set chain 0} {$chain < 34} {incr chain} {
    if {$chain != 32} { lappend phy_chain_ends "scan_out\[$chain\]" }
}
set_output_delay {*}$phy -max $scan_budget [get_ports $phy_chain_ends]
set_output_delay {*}$phy -min 0 [get_ports $phy_chain_ends]

# crossings
# APB requests and answers cross through toggle synchronizers, and the data stays stable while a
# toggle crosses. One phy_clk period keeps the data well ahead of its toggle.
set apb_bound $phy_period

# pclk into phy_clk: request toggle and held request
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks phy_clk]
# pclk into phy_clk: the synchronizers take any arrival
set_false_path -hold -from [get_clocks pclk] -to [get_clocks phy_clk]
# phy_clk into pclk: acknowledge toggle, held answer and interrupt events
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks pclk]
# phy_clk into pclk: the synchronizers take any arrival
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks pclk]

# reset synchronizers
# The resets are bounded only up to the synchronizers' clear pins and the partitions' reset pins. Past
# a clear pin the assertion runs on through the flops' clear-to-output arcs to apb_pready and
# apb_pslverr, which drop at once, while the APB master is held in the same reset. Timers differ on
# those arcs, so a bound open at its end was read by one timer and not by the other.
set phy_reset_ends [concat [get_pins {u_phy_reset_sync.stage*/RESETN u_apb_slave.u_phy_reset_view.stage*/RESETN}] \
    [get_pins u_chan*/phy_rst_n]]
set apb_reset_ends [get_pins {u_apb_reset_sync.stage*/RESETN u_apb_bridge.u_apb_reset_view.stage*/RESETN}]

# phy_rst_n clears every reset synchronizer at once, and the release behind it passes two flops in each
# domain, so it reaches no register until a full period after it reaches the synchronizer. An assertion
# held for at least one period therefore resets every register if it arrives within two periods.
set_max_delay [expr {2 * $phy_period}] -ignore_clock_latency -from [get_ports phy_rst_n] -to $phy_reset_ends
# phy_rst_n: the reset synchronizers take any arrival
set_false_path -hold -from [get_ports phy_rst_n]
# presetn is asserted asynchronously and released through the APB side's reset synchronizer
set_max_delay $phy_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_ends
# presetn: the reset synchronizer takes any arrival
set_false_path -hold -from [get_ports presetn]
