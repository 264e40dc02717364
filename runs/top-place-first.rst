Top first placement and the collect return
==========================================

Top synthesis against the partition's placed views, floorplan and placement of commit 5d84493, then the
collect change of ae975cd and fdd0b0e. Slack is at the slow corner with 5% OCV, 28 ps uncertainty and
ideal clocks. The partition's Liberty views come from its placed database, so these are estimates.

The die came out at 1,630.1 by 81.8 um: eight partitions of 187.9 by 73.7 um in a row with channels of
10.3 to 10.4 um, a hub of 22.5 by 73.7 um fenced at 52% of the top's synthesized area (4,887 cells, not the
planned 13,000), and 4 um strips for port buffers. The hub placed at 53.2% (review finding DR-8).

The first placement counted four collect returns a side in the M6 spine band, because the register file
ORed the partitions' returns at the hub:

.. code-block:: text

   segment   bus wires     usable      use
   u_chan3         213        287      74%

The plan's fix for review finding DR-4 is one ORed return a side, built in the channels. Each side's return
is now a chain of OR stages, one fenced in the north end of each channel between adjacent partitions.

================================= ============ ============
figure                            before       after
================================= ============ ============
band wires over u_chan3 / u_chan4 213 / 213    139 / 146
band wires over u_chan1 / u_chan6 129 / 129    121 / 128
setup slack phy_clk (ps)          -22.0        -40.6
worst collect path (ps)           --           -0.6
phy_rst_n bound (ps)              -124.0       -119.4
hold at the fast corner (ps)      -7.8         -7.7
================================= ============ ============

The band holds about 139 wires over the innermost partition rather than the plan's 115, because each
partition's own return runs from its north pins back to its channel stage over part of the partition. The
phy_clk miss is the broadcast bus from the hub to u_chan0 and u_chan7, estimated with the average wire RC
although the bus will route on M6. The phy_rst_n bound of one period cannot cover 800 um of distribution.
Both are open. Not checked here: global route of the band, hold repair, IR drop.
