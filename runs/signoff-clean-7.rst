Clean make signoff of release 1.7 (chan-run10 to flat-9600-7, handoff-10)
=========================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone of commit d34cad0 with an
empty ``build/``, in 146 minutes. It built release 1.1 from the RTL, release 1.2's ECO on it and the 9600
grade, with the top's hold repair aiming the checks at the partitions' lane clock pins and at the hub
registers after a partition 5 ps above the constraints (record ``view-flat-1.rst``), and ran the sign-off
command and every project check on each. CI ran beside it on a second clone of the same commit and passed
40 of 40 steps in 1,110 s at four jobs. ``runs/signoff.csv`` is this run's record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_9600 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-levels: failed: check-rc-chan
   signoff-levels_9600: failed: check-rc-chan
   signoff: failed: signoff-levels signoff-levels-9600

``signoff-eco-checks`` passed. The runs are chan-run10, top-run9, chan-eco-7, top-eco-7, chan-9600-7 and
top-9600-6. The three partitions' final DEFs equal release 1.6's (chan-run9, chan-eco-6, chan-9600-6),
since this release changes only the top's repair (their SHA-256 digests begin 35d3e522, 85dcaeb7 and
b6f2e235, as in release 1.6's clean run). Every top is open on the DRC ``tool:`` row alone: 2,950
markers of M4.W.3 on release 1.1's and 1.2's tops and 2,666 on the grade's, each on an SRAM power pin
inside a partition, as ``make check-nested-pins`` finds for every marker; the command 1.6d read them so
again.

================================ ================= ================= =================
figure                           release 1.1       release 1.2 (ECO) 9600 grade
================================ ================= ================= =================
partition setup, hold            +37.4, +5.3 ps    +30.2, +5.3 ps    +2.9, +5.4 ps
top setup, hold                  +55.8, +5.5 ps    +23.5, +5.5 ps    +9.6, +5.6 ps
flat setup (SS), hold (FF)       +59.5, +2.3 ps    +12.5, +2.3 ps    +12.6, +5.4 ps
flat phy_clk skew, latest        44.6, 519.7 ps    62.9, 545.9 ps    38.7, 547.0 ps
flat phy_clk mean, SS, TT, FF    496.6, 402.0,     507.6, 410.3,     525.1, 427.8,
                                 350.4 ps          357.5 ps          374.4 ps
partition power, IR drop         20.0 mW, 0.25%    20.1 mW, 0.25%    22.9 mW, 0.39%
top power                        166.7 mW          167.3 mW          190.2 mW
top IR drop, VSS and VDD         1.12%, 0.99%      1.12%, 1.00%      1.28%, 1.14%
worst top slew at SS             0.194 ns of 0.305 0.194 ns of 0.305 0.260 ns of 0.32
top cell area                    2,750.7 um2       2,750.7 um2       2,825.6 um2
top global-route overflow        2 tracks, 2 edges release 1.1's     3 tracks, 3 edges
spine band, most M6 nets         114 of 344        release 1.1's     106 of 344
ECO cells added, nets rerouted   --                2,006, 3,883      --
================================ ================= ================= =================

Against release 1.6's clean run (signoff-clean-6), the margin took the top's hold from +3.5 to +5.5 ps
and its setup from +53.8 to +55.8 ps (release 1.2's from +21.5 to +23.5 ps, the grade's from +8.0 to
+9.6 ps), and added 20.0 um2 of cells to release 1.1's top and 16.4 um2 to the grade's. The worst slew at
SS is ``u_chan2/rx1_dq[59]`` on release 1.1 and 1.2 (a partition input, whose limit is 0.3048 ns) and
``u_bus.chan_status[48]/D`` on the grade, where release 1.6 read 0.237 ns at ``remap16900/A``; no pin
is over its limit at any corner. The overflow figure is the flow's last global-route pass, which
detailed routing clears.

Own checks
----------

- Flat timing passed every case on all three configurations. The worst hold at FF in the functional mode
  is +2.3 ps on release 1.1 and 1.2, on the lane 1 chains' first scan flops
  (``u_chan2/g_lane[1].u_rd_fifo.g_entry[6].data[56]`` at +2.37 ps, the other partitions within 0.1 ps),
  and +5.4 ps on the grade.
- The ``phy_clk`` latency check passed on all three: means of 496.6, 402.0 and 350.4 ps (release 1.1),
  507.6, 410.3 and 357.5 ps (release 1.2) against 501, 405 and 353 ps stated, and 525.1, 427.8 and
  374.4 ps against 524, 427 and 374 ps at the grade.
- RC correlation failed as in release 1.6: -37.8 ps, 29 of 200 over, mean -1.9 ps (chan-run10), and
  -42.0 ps, 6 of 200 over, mean -5.6 ps, at the grade (chan-9600-7), on the same partitions (record
  ``rc-correlation-3.rst``).
- Stage margins passed at both levels of release 1.1 and of the grade.
- The four-state checks, scan count and shift of every chain, the late-acknowledge bench, the Vt mix, the
  nested DRC pins, the equivalence proofs and the ECO's frozen table passed.

Hand-off (handoff-10)
---------------------

On the same build: ``make handoff-views`` with each configuration's sign-off parasitics
(``HANDOFF_CHAN_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` naming ``build/signoff/drumfish_chan`` and
``drumfish_top``, then the ECO's and the grade's runs, as ``make handoff`` passes them), then ``make
check-handoff`` (11 minutes) and ``make check-handoff-timing``:

.. code-block:: text

   HANDOFF PASS build/handoff: every level, corner and mode; largest difference 1.059 ps (drumfish_top-typical)
   HANDOFF PASS build/handoff-eco: every level, corner and mode; largest difference 1.059 ps (drumfish_top-typical)
   HANDOFF PASS build/9600/handoff: every level, corner and mode; largest difference 1.516 ps (drumfish_top-typical)
   HANDOFF TIMING PASS every set

Each top on its shipped views met setup and hold at SS and FF in both modes; the smallest hold was +4.7 ps
(release 1.1 and 1.2, fast) and +5.6 ps (grade, fast), the smallest setup +23.4 ps (release 1.2, slow) and
+12.4 ps (grade, slow).

Not done: the release runs of the sign-off command on this build.
