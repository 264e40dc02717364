# the partition at the LPDDR5X-9600 speed grade: phy_clk and each rclk at 1200 MHz
# times in ps, loads in fF

# clocks
set phy_period 833.3
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
create_clock -name rclk0 -period $phy_period [get_ports rclk0]
create_clock -name rclk1 -period $phy_period [get_ports rclk1]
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
    # functional mode: the chains never shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: the reset synchronizers drive the resets
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set phy [at_mean_arrival phy_clk]
set lane0 [at_mean_arrival rclk0]
set lane1 [at_mean_arrival rclk1]

# port budgets
# Each is the grade's top budget plus the top's port buffer and its few microns of wire to the
# partition pin, as measured at the top (30 ps for BUFx4 at SS with 3 fF, 45 ps with derate and
# slew), never the 8533 grade's partition budget scaled. The slice budgets stay in ps at the top,
# and so here.
set top_port_path 45
set dfi_budget [expr {334 + $top_port_path}]
# The top's path to a dfi input also carries about 100 ps of hold delay at SS. The controller
# launches at the mean arrival, timed early, while the partition captures late over some 530 ps
# of insertion, and no common path is credited across the partition's edge (run top-route-third).
set dfi_in_budget [expr {$dfi_budget + 105}]
set slice_in_budget [expr {470 + $top_port_path}]
set slice_out_budget [expr {420 + $top_port_path}]

# The bus keeps its cycles, so its period is split between the levels from the top's measured
# arrivals at the grade. The top's trial route brought broadcast data to the farthest partition
# 550 ps after its mean clock arrival, and 30 ps more cover sign-off's extraction. Collect data
# leaves the 8533 grade's 630 ps to the top, which used 567 ps of it.
set bc_budget [expr {550 + 30}]
set cl_budget 630

# dfi, north edge
set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$phy -max $dfi_in_budget $dfi_in
set_input_delay {*}$phy -min 0 $dfi_in
set_output_delay {*}$phy -max $dfi_budget $dfi_out
set_output_delay {*}$phy -min 0 $dfi_out

# broadcast and collect bus, north edge
set_input_delay {*}$phy -max $bc_budget [get_ports bc_*]
set_input_delay {*}$phy -min 0 [get_ports bc_*]
set_output_delay {*}$phy -max $cl_budget [get_ports cl_*]
set_output_delay {*}$phy -min 0 [get_ports cl_*]

# slice read data, each lane on its own rclk
set_input_delay {*}$lane0 -max $slice_in_budget [get_ports rx0_*]
set_input_delay {*}$lane0 -min 0 [get_ports rx0_*]
set_input_delay {*}$lane1 -max $slice_in_budget [get_ports rx1_*]
set_input_delay {*}$lane1 -min 0 [get_ports rx1_*]

# write data, strobe control, CA and delay codes to the slices
set slice_out [get_ports {tx0_* tx1_* ca_* dly_*}]
set_output_delay {*}$phy -max $slice_out_budget $slice_out
set_output_delay {*}$phy -min 0 $slice_out

# scan ports, north edge: chains 0 and 1 start on the lane clocks
set_input_delay {*}$lane0 -max $dfi_budget [get_ports {scan_in[0]}]
set_input_delay {*}$lane0 -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane1 -max $dfi_budget [get_ports {scan_in[1]}]
set_input_delay {*}$lane1 -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$phy -max $dfi_budget [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$phy -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$phy -max $dfi_budget [get_ports scan_out*]
set_output_delay {*}$phy -min 0 [get_ports scan_out*]

# scan controls are static, so they get the whole period
set_input_delay {*}$phy -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$phy -min 0 [get_ports {scan_en scan_mode}]

# crossings
# One phy_clk period less setup (25 ps), the rclk tree's lag behind phy_clk at the FIFO and 80 ps
# that a lane at the minimum read offset of 2 keeps for drift. The grade's own trees lag by up to
# 31.3 ps at SS in flat timing (run flat-9600-1), so the lag takes 40 ps of the period here, and
# the FIFO paths, with over 400 ps to spare, the rest.
set lag_allowance 40
set crossing_bound [expr {$phy_period - 25 - $lag_allowance - 80}]

# lane 0 FIFO entries and restart marker into phy_clk: bounded, not timed as synchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk0] -to [get_clocks phy_clk]
# lane 0 into phy_clk: the read offset, not hold, keeps the FIFO data stable
set_false_path -hold -from [get_clocks rclk0] -to [get_clocks phy_clk]
# lane 1 FIFO entries and restart marker into phy_clk: bounded, not timed as synchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk1] -to [get_clocks phy_clk]
# lane 1 into phy_clk: the read offset, not hold, keeps the FIFO data stable
set_false_path -hold -from [get_clocks rclk1] -to [get_clocks phy_clk]

# capture reset of lane 0 into its reset synchronizer on rclk0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks rclk0]
# capture reset of lane 0: the synchronizer takes any arrival
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks rclk0]
# capture reset of lane 1 into its reset synchronizer on rclk1
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks rclk1]
# capture reset of lane 1: the synchronizer takes any arrival
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks rclk1]

# phy_rst_n is asserted asynchronously and released through a reset synchronizer in each domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports phy_rst_n]
# phy_rst_n: the reset synchronizers take any arrival
set_false_path -hold -from [get_ports phy_rst_n]
