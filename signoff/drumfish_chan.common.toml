[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan shift at 100 MHz: 40% of the period on each side of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# capture side of each lane
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rd_fifo.marker"]
reason = "the restart marker rises once, on the first write of entry 0 after a capture restart, and crosses to phy_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_rd_fifo.g_entry*.data*"]
reason = "FIFO words are read at the trained offset, at least two phy_clk edges after their write, and only once the restart marker has crossed"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["phy_rst_n"]
reason = "phy_rst_n is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_dfi_ctrl.cap_active[0]", "u_dfi_ctrl.cap_active[1]"]
reason = "each lane's applied capture reset is a phy_clk register that asserts the lane's rclk reset synchronizer at its asynchronous input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1"]
reason = "chains 0 and 1 pass from rclk flops to phy_clk flops through a DLLx1 lock-up latch"

[[allow]]
what = "constant_output"
names = ["dfi_phyupd_type", "dfi_phymstr_cs_state", "dfi_phymstr_type"]
reason = "the specification fixes these DFI outputs at 0"

[[allow]]
what = "constant_output"
names = ["tx0_wck[1]", "tx0_wck[3]", "tx0_wck[5]", "tx0_wck[7]", "tx1_wck[1]", "tx1_wck[3]", "tx1_wck[5]", "tx1_wck[7]"]
reason = "WCK runs as 0101_0101 over the eight beats, so the odd beats are always 0"

[[allow]]
what = "unread_input"
names = ["dfi_lp_wakeup"]
reason = "the specification leaves the wake-up time unused by the partition"
