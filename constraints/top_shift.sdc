# times in ps, loads in fF

# clocks, each driven at 100 MHz from its own port and timed together
set shift_period 10000
create_clock -name phy_clk -period $shift_period [get_ports phy_clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        create_clock -name ch${channel}_rclk${lane} -period $shift_period [get_ports ch${channel}_rclk${lane}]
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
# The layout flow sets SDC_SCAN_FREE and times both controls as inputs, so that shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
    # shift mode: every flop loads from its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: the reset ports drive the resets past the synchronizers
    set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set phy [at_mean_arrival phy_clk]
set apb [at_mean_arrival pclk]

# port budgets: 40% of the period on each side, for scan and for the functional ports alike
set shift_budget [expr {0.4 * $shift_period}]

# scan chains: [4N+3:4N] are partition N's, whose chains 0 and 1 start on its lane clocks
# lane clocks count from the port, as in the functional mode
foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        set lane_clock [list -clock ch${channel}_rclk${lane}]
        set chain [get_ports "scan_in\[[expr {4 * $channel + $lane}]\]"]
        set_input_delay {*}$lane_clock -max $shift_budget $chain
        set_input_delay {*}$lane_clock -min 0 $chain
        set_input_delay {*}$lane_clock -max $shift_budget [get_ports ch${channel}_rx${lane}_*]
        set_input_delay {*}$lane_clock -min 0 [get_ports ch${channel}_rx${lane}_*]
    }
    set chains [get_ports "scan_in\[[expr {4 * $channel + 2}]\] scan_in\[[expr {4 * $channel + 3}]\]"]
    set_input_delay {*}$phy -max $shift_budget $chains
    set_input_delay {*}$phy -min 0 $chains
}

# the top's own chains: 32 on pclk, 33 on phy_clk
set_input_delay {*}$apb -max $shift_budget [get_ports {scan_in[32]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[32]}]
set_input_delay {*}$phy -max $shift_budget [get_ports {scan_in[33]}]
set_input_delay {*}$phy -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max $shift_budget [get_ports {scan_out[32]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[32]}]
set phy_chain_ends {}
for {set chain 0} {$chain < 34} {incr chain} {
    if {$chain != 32} { lappend phy_chain_ends "scan_out\[$chain\]" }
}
set_output_delay {*}$phy -max $shift_budget [get_ports $phy_chain_ends]
set_output_delay {*}$phy -min 0 [get_ports $phy_chain_ends]

# every other input and output
set phy_inputs [get_ports -filter "direction == input" {scan_en scan_mode phy_rst_n ch*_dfi_*}]
set_input_delay {*}$phy -max $shift_budget $phy_inputs
set_input_delay {*}$phy -min 0 $phy_inputs
set apb_inputs [get_ports -filter "direction == input" {presetn apb_*}]
set_input_delay {*}$apb -max $shift_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set phy_outputs [get_ports -filter "direction == output" {ch*_dfi_* ch*_tx* ch*_ca_* ch*_dly_*}]
set_output_delay {*}$phy -max $shift_budget $phy_outputs
set_output_delay {*}$phy -min 0 $phy_outputs
set apb_outputs [get_ports -filter "direction == output" {apb_* irq}]
set_output_delay {*}$apb -max $shift_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# reset synchronizers
# In shift scan_mode holds every synchronizer's output released, so phy_rst_n and presetn reach only the
# synchronizers' asynchronous pins, and the two-flop synchronizers take any arrival. The bound counts
# from the port's own budget, since the input delay is part of the path, and gives one shift period after it.
# As in the functional mode it ends at the clear pins and the partitions' reset pins, where timers differ
# on the clear-to-output arcs.
set reset_bound [expr {$shift_budget + $shift_period}]
set phy_reset_ends [concat [get_pins {u_phy_reset_sync.stage*/RESETN u_apb_slave.u_phy_reset_view.stage*/RESETN}] \
    [get_pins u_chan*/phy_rst_n]]
set apb_reset_ends [get_pins {u_apb_reset_sync.stage*/RESETN u_apb_bridge.u_apb_reset_view.stage*/RESETN}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports phy_rst_n] -to $phy_reset_ends
# phy_rst_n: the reset synchronizers take any arrival
set_false_path -hold -from [get_ports phy_rst_n]
# presetn is asserted asynchronously and released through the APB side's reset synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_ends
# presetn: the reset synchronizer takes any arrival
set_false_path -hold -from [get_ports presetn]

# apb crossings
# In shift scan_en holds every scan flop on its scan input, so the data pins behind a crossing capture
# nothing, and the synchronizers' first stages take any arrival. No chain of the top crosses between the
# two clocks, so every scan path keeps its hold check.
set phy_data_pins [get_pins -of_objects [all_registers -clock phy_clk -edge_triggered] -filter "name == D"]
set apb_data_pins [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
# pclk into phy_clk: request toggle, held request and the synchronizers behind them
set_false_path -hold -from [get_clocks pclk] -to $phy_data_pins
# phy_clk into pclk: acknowledge toggle, held answer, interrupt events and the synchronizers behind them
set_false_path -hold -from [get_clocks phy_clk] -to $apb_data_pins
