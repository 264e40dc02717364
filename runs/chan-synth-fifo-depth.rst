Partition first synthesis: FIFO depth
=====================================

The first synthesis of the whole partition (commit 6376131 with the training RTL of eadc177) was run at the
plan's default ``RD_FIFO_DEPTH`` of 8 and again at 12, at the slow corner with the functional constraints.

=========== ======= ========= ================= ============================
depth       cells   registers cell area (um2)   estimated slack at 937.5 ps
=========== ======= ========= ================= ============================
8           20,710  6,874     3,328             +5 ps
12          21,816  7,472     3,548             +3 ps
=========== ======= ========= ================= ============================

Each entry costs about 140 cells a lane. No depth in the allowed range reaches the planned
24,000 cells, so the depth is set to 12, the value nearest to it, and the planned size of the partition is
corrected to about 22,000 cells rather than padded. Depth 12 also gives the widest range of trained
offsets (2 to 11), which is the read-timing spread and drift that a lane tolerates.

The synthesis log names the latest path, from the phy_clk reset synchronizer's output to a training burst
register. It is the synchronous reset's fan-out of about 7,500 loads, which synthesis leaves to layout to
buffer.

Not checked at this step: timing with a clock tree, scan flops and placement. The SLVT share was 0.2%.
