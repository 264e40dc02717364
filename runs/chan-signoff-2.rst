Partition sign-off: SIGNOFF PASS
================================

Run chan-run2: the sign-off command with ``--record`` on the partition layout built from commit 636ba83 (bus
budgets of 620 and 630 ps) with the shift constraints of the following commits and the bench of 2790d85.
It passed every check that applies:

.. code-block:: text

   PASS  placement    4 of 4     PASS  slack        42 of 42   PASS  bench        16 of 16
   PASS  grid         7 of 7     PASS  corners      11 of 11   PASS  coverage     3 of 3
   PASS  structure    7 of 7     PASS  routing      6 of 6     PASS  gatesim      22 of 22
   PASS  lvs          7 of 7     PASS  equiv        6 of 6     PASS  mutants      2 of 2
   PASS  macros       7 of 7     PASS  rtl          6 of 6     PASS  clocks       22 of 22
   PASS  crossings    6 of 6     PASS  ir           2 of 2     PASS  constrained  19 of 19
   PASS  parasitics   3 of 3     PASS  drc          3 of 3     PASS  exceptions   3 of 3
   PASS  electrical   13 of 13   PASS  goals        2 of 2     PASS  sdc          22 of 22
   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against chan-run1 the shift mode's removal and hold misses are gone (the exceptions of the shift
constraints), the bench passes all eleven runs from random and all-ones starts, and the mutants reach 26 of
30 and 20 of 20. The bus budgets cost setup slack on the inputs from bc_*, which now set the worst path.

=================================== ============ ============
figure                              chan-run1    chan-run2
=================================== ============ ============
setup slack, func SS (ps)           +171.6       +47.3
hold slack, func FF (ps)            +5.6         +2.7
hold slack, shift FF (ps)           -18.4        +2.7
phy_clk mean insertion, SS (ps)     227.7        198.4
phy_clk skew (ps)                   16.9         30.6
clock slew at TT (ps)               38.6         41.2
IR drop (% of supply)               0.29         0.32
power on the workload (mW)          32.6         32.2
mutants, all / control              23/30, 19/20 26/30, 20/20
lines / branches covered (%)        not run      99.5 / 99.5
=================================== ============ ============

The figures are in ``runs/signoff.csv``. The SRAM's timing rests on its typical-only view with the 10%
derate, so its paths are estimates. The hold slack of +2.7 ps at the fast corner is what the partition
takes into the top; flat timing across both levels has not run.
