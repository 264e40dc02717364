# the partitions' own crossings in the top's clock names, read after the top's constraints
# for flat timing across both levels; bounds and reasons as in the partition's constraints, at
# the functional period of the grade that the top's constraints set
set phy_period [get_property [get_clocks phy_clk] period]
set lag_allowance [expr {[info exists ::env(FLAT_LAG_ALLOWANCE)] ? $::env(FLAT_LAG_ALLOWANCE) : 20}]
set crossing_bound [expr {$phy_period - 25 - $lag_allowance - 80}]
set shift [expr {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "shift"}]
set phy_data_pins [get_pins -of_objects [all_registers -clock phy_clk -edge_triggered] -filter "name == D"]

# phy_rst_n on into the partitions' reset synchronizers, where the top's own bound ends at their pins
if {$shift} {
    set reset_bound [expr {0.4 * 10000 + 10000}]
} else {
    set reset_bound [expr {2 * $phy_period}]
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports phy_rst_n] -through [get_pins u_chan*/phy_rst_n]

foreach channel {0 1 2 3 4 5 6 7} {
    foreach lane {0 1} {
        set lane_clock [get_clocks ch${channel}_rclk${lane}]
        if {$shift} {
            # capture reset into the lane's reset synchronizer, held by scan_mode
            set_false_path -hold -from [get_clocks phy_clk] -to $lane_clock
            # functional data into phy_clk; the chains' own crossings stay timed
            set_false_path -hold -from $lane_clock -to $phy_data_pins
            continue
        }
        # fifo entries and restart marker into phy_clk: bounded, not timed as synchronous
        set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clock -to [get_clocks phy_clk]
        # the read offset, not hold, keeps the fifo data stable
        set_false_path -hold -from $lane_clock -to [get_clocks phy_clk]
        # capture reset into the lane's reset synchronizer
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks phy_clk] -to $lane_clock
        # the synchronizer takes any arrival
        set_false_path -hold -from [get_clocks phy_clk] -to $lane_clock
    }
}
