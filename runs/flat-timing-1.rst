Flat timing across both levels
==============================

Run flat-1: ``scripts/flat_timing.tcl`` in OpenSTA on the top of top-run1 with the partition of chan-run3 in
all eight instances, each level's netlist and extracted SPEF from its sign-off run, one corner and mode a
session. The constraints are the top's, with the partitions' own crossing bounds given in the top's clock
names (``constraints/flat_crossings.sdc``).

=============== =============== =============== ============== ============== ==============
case            setup WNS (ps)  hold WNS (ps)   phy_clk mean   phy_clk skew   latest register
=============== =============== =============== ============== ============== ==============
SS, func        +23.9           (+19.6)         536.4 ps       67.0 ps        568.6 ps
TT, func        +171.2          (+10.7)         434.4 ps       54.4 ps        461.0 ps
FF, func        (+246.4)        +5.3            378.3 ps       47.1 ps        401.4 ps
SS, shift       +4731.8         (+24.5)         534.6 ps       47.5 ps        556.5 ps
FF, shift       (+5146.2)       +6.9            378.4 ps       35.5 ps        395.7 ps
=============== =============== =============== ============== ============== ==============

Figures in parentheses are not judged at that corner. The skew and insertion are over 47,207 registers of
both levels at the midpoint of their early and late arrival, clock gates, lock-up latches and SRAMs aside
(the SRAMs are listed apart). The read clocks reach their latest FIFO entry 168.2 ps after the top's port.
Every case passes: phy_clk skew 67.0 ps against 100, insertion 568.6 ps against 595, read clock insertion
168.2 ps against 595.

Three faults of the first attempts are worth keeping:

- Reading the SPEF a second time, after the constraints, doubled the partitions' wire loads, which showed
  as slews of 240 ps and a setup miss of 121 ps inside a partition. The SPEF is now read once.
- With the read data budgets counted from the mean arrival, flat timing placed the reference at the FIFO
  entries, 195 ps after the top's port, and the top's hold cells on the read data turned into a 31 ps setup
  miss. The budgets now count from the port, where the slices launch.
- The routed top of top-route-3 before the dfi input budget change missed flat setup by 39 ps on
  ``dfi_rddata_en``, the same cause as the top's own miss recorded in ``top-route-third.rst``.

The integration notes state the mean arrivals of this run as the phy_clk latency that the chip must give
the controller and the slices, and ``make check-clock-latency`` compares them with flat timing (PASS, within
0.4 ps).
