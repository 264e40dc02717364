# times in ps, loads in fF

# clocks, each driven at 100 MHz from its own port and timed together
set shift_period 10000
create_clock -name phy_clk -period $shift_period [get_ports phy_clk]
create_clock -name rclk0 -period $shift_period [get_ports rclk0]
create_clock -name rclk1 -period $shift_period [get_ports rclk1]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAM macro has a typical view only, so its delays carry 10% each way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# the SRAM macro has a typical view only, so its delays carry 10% each way at every corner
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan controls
# The layout flow sets SDC_SCAN_FREE and times both controls as inputs, so that shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
    # shift mode: every flop loads from its scan input
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: the reset port drives the resets past the synchronizers
    set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set phy [at_mean_arrival phy_clk]
set lane0 [at_mean_arrival rclk0]
set lane1 [at_mean_arrival rclk1]

# port budgets: 40% of the period on each side, for scan and for the functional ports alike
set shift_budget [expr {0.4 * $shift_period}]

# scan chains: 0 and 1 start on the lane clocks, all end on phy_clk
set_input_delay {*}$lane0 -max $shift_budget [get_ports {scan_in[0]}]
set_input_delay {*}$lane0 -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane1 -max $shift_budget [get_ports {scan_in[1]}]
set_input_delay {*}$lane1 -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$phy -max $shift_budget [get_ports scan_out*]
set_output_delay {*}$phy -min 0 [get_ports scan_out*]

# every other input
set phy_inputs [get_ports -filter "direction == input" {scan_in[2] scan_in[3] scan_en scan_mode dfi_* bc_*}]
set_input_delay {*}$phy -max $shift_budget $phy_inputs
set_input_delay {*}$phy -min 0 $phy_inputs
set_input_delay {*}$lane0 -max $shift_budget [get_ports rx0_*]
set_input_delay {*}$lane0 -min 0 [get_ports rx0_*]
set_input_delay {*}$lane1 -max $shift_budget [get_ports rx1_*]
set_input_delay {*}$lane1 -min 0 [get_ports rx1_*]

# every other output
set phy_outputs [get_ports -filter "direction == output" {dfi_* cl_* tx0_* tx1_* ca_* dly_*}]
set_output_delay {*}$phy -max $shift_budget $phy_outputs
set_output_delay {*}$phy -min 0 $phy_outputs

# reset synchronizers
# In shift scan_mode holds every synchronizer's output released, so phy_rst_n and the capture reset
# bits reach only the synchronizers' asynchronous pins, and the two-flop synchronizers take any arrival.
set_max_delay $shift_budget -ignore_clock_latency -from [get_ports phy_rst_n]
# phy_rst_n: the reset synchronizers take any arrival
set_false_path -hold -from [get_ports phy_rst_n]
# the capture reset bits of CTRL into the lane reset synchronizers, as in the functional mode
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks {rclk0 rclk1}]

# functional crossing into phy_clk
# In shift scan_en holds every scan flop on its scan input, so the data pins behind the FIFO entries and
# the restart marker capture nothing. The chains' own crossing ends on a scan input behind the lock-up
# latch and keeps its hold check.
set crossing_data_pins [get_pins -of_objects [all_registers -clock phy_clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks {rclk0 rclk1}] -to $crossing_data_pins
