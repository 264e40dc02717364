Partition first placement
=========================

Synthesis of commit 6376131 (depth 12, 21,816 cells), floorplan and placement of commit 54999d8, then the
region fix of e7c9221. Slack is at the slow corner with 5% OCV, 28 ps uncertainty and ideal clocks.

The outline came out at 185.71 by 71.55 um (2.60:1) at 52.0% starting utilization, with scan flops counted
at their own size. Each lane's SRAM pair stands at its outer end with a 22 um channel between the two
macros, and the north third carries no partition M6.

The first placement passed the floorplan check but failed the placement check with 25 region violations
(DPL-0008) and 12 supply pins on no net:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (25).
   FAIL supply pin scan_lockup0/VDD is not on a POWER net
   FAIL supply pin scan_out_buffer0/VDD is not on a POWER net

The three exclusive south-band regions overlapped by 3.8 um where neighbouring slice groups' pins stand one
pitch apart, and their edges were off the site grid, so 11 CA flops and 14 lane-1 FIFO flops stood in two
regions at once. The router's own placement check did not report them. The lock-up latches and scan-out
buffers that stitching creates had never been joined to the supplies. The regions now meet on one site
boundary, every edge is snapped to the grid, and a supply pass after every stage that adds cells stops the
flow if a pin stays open.

=============================== ==================== ====================
figure                          before               after
=============================== ==================== ====================
placement check                 FAIL 13              PASS
utilization after placement     53.3%                53.3%
SRAM channel, lane 0 / lane 1   52.2 / 48.0%         52.2 / 47.9%
south band / centre / north     56.5 / 53.1 / 22.0%  56.3 / 53.3 / 22.3%
setup slack phy_clk (ps)        +181.3               +178.0
setup slack rclk0 / rclk1 (ps)  +283.9 / +275.4      +296.4 / +286.6
=============================== ==================== ====================

Both SRAM channels stay under the 65% that review finding DR-7 set. A trial clock tree and global route
with stock settings (not kept) added 5,273 hold buffers at the tree and 3,631 at global route, and ended
with 746 overflow above the lane-1 south region: these are the next work. Not checked here: timing with
propagated clocks, hold, IR drop.
