[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# drivers and loads; the functional budgets stand in the limits
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the level interrupt leaves on pclk with the apb outputs
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]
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

# apb request, pclk to phy_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_toggle", "u_apb_slave.settle[1]", "u_irq.event_ack"]
reason = "request toggle, pclk side ready and interrupt event acknowledge, each through a two-flop synchronizer on phy_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_window*", "u_apb_slave.req_word*", "u_apb_slave.req_wdata*"]
reason = "request fields are held while the request toggle crosses, and phy_clk loads them only on the synchronized toggle"

# apb answer and interrupt events, phy_clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_toggle", "u_apb_bridge.settle[1]", "u_apb_bridge.event_toggle"]
reason = "answer toggle, phy_clk side ready and interrupt event toggle, each through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata*", "u_apb_bridge.ack_error", "u_apb_bridge.event_data*"]
reason = "read data, the answer's error bit and interrupt events are held while their toggle crosses, and pclk takes them only on the synchronized toggle"

# outputs that the partition holds constant, which its timing view gives no clock
[[crossing]]
scheme = "static"
from = ["u_chan*.dfi_phyupd_type", "u_chan*.dfi_phymstr_type", "u_chan*.dfi_phymstr_cs_state", "u_chan*.tx*_wck"]
reason = "the partition ties the DFI type and chip-select state outputs and the odd WCK beats to 0 (its [[allow]] constant_output entries), so they never change"

# resets
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["phy_rst_n"]
to = ["u_chan*.phy_rst_n"]
reason = "each partition takes phy_rst_n raw and releases it through reset synchronizers of its own on phy_clk and each lane's rclk, which its own crossing check passes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["phy_rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that sees it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped after the floorplan and stitched by location after global placement; its two scan outputs are tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the specification ignores the byte address bits and takes an access on apb_psel in the idle state, so apb_penable is not used"

# The partition is a hardened block with a bench of its own, whose mutants that bench catches
# (drumfish_chan's sign-off run); the top's bench reaches its training logic only through whole
# training steps, which its 20 s budget leaves no room for.
[[mutants.keep]]
module = "drumfish_chan"
reason = "hardened partition, its mutants are drawn and caught at its own level"

# Survivors of the draw, each equivalent at the ports or under the specification, so no
# test can catch them:
# 27   u_phy_reset_sync.stage1 stuck at 1. The top's phy_clk logic leaves reset one cycle
#      early, which shows only in the wait states of the first accesses after phy_rst_n
#      rises. The specification leaves that cycle open (Interface, Resets of the top).
# 97   u_apb_slave.u_ack_sync.stage1 inverted. The slave compares the synchronized answer
#      toggle with its record of the previous value, which follows the inverted value as
#      well. The two differ only while the pclk side sees phy_rst_n and in the cycle after
#      its release, when every pending access ends with PSLVERR and none is issued. This
#      rests on a reading of the RTL: the sign-off command's equivalence proof does not
#      finish in the time it gives it.
# 104  u_apb_slave.u_data_gate.en stuck at 1. apb_prdata is loaded in every cycle, so it
#      reads 0 outside the apb_pready cycle instead of holding the last read. The
#      specification, as APB3, leaves it undefined there (Interface, APB address map).
#
# Survivors of the top's own bench that no input of the top can reach. Each needs one
# partition to acknowledge a bus request late, but every partition acknowledges exactly
# three cycles after a request and all of them share phy_rst_n, and a bench may not reach
# inside the design. The late-acknowledge bench below forces one partition's acknowledge
# late, catches all three, and stays their test (Interface, Bus time-out). It counts on
# the sign-off run, and a release counts the top's own bench only.
# 0    u_regs.bus_timeout_clear: the BUS_TIMEOUT write condition stuck at 0, so a write of
#      1 no longer clears a recorded time-out.
# 22   u_regs.index[3] stuck at 0 in the BUS_TIMEOUT address compare, with the same effect.
# 95   u_bus.acked: '!rst_n' inverted in '!rst_n | (state != COLLECT)'. The record of the
#      partitions that have answered differs only while some answer and some do not.

# one partition's acknowledge forced late, so that a bus request times out
[[extra_bench]]
top = "drumfish_top_ack_tb"
files = ["tb/top/drumfish_top_ack_tb.sv"]
inc = ["tb/top"]
defines = ["LATE_ACK_PORTS_ONLY"]
plusargs = ["+test=late_ack +seed=1", "+test=late_ack +seed=2"]
