Clean make signoff of release 1.1 (chan-run5, top-run4, flat-3)
================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on a clean clone of commit c3f8e6f with an empty
``build/``, in 74 minutes. It built both levels, ran the sign-off command on each and then every project
check. Its layouts equal those of the margin check build (chan-fit-2, top-fit-2) byte for byte.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: failed: check-clock-latency check-rc-chan

The clone stood outside the project's workspace, where the command finds no lock to compare, so ``lock`` was
not applicable on this run. The release runs, on the same build from a clone in the workspace, ran it and
passed it (chan-rel2, top-rel2). ``record`` writes ``runs/signoff.csv`` with ``--record`` and compares
nothing.

The top is open only on ``drc``, under its ``tool:`` row:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2603 s
         fail rule/M4.W.3: 2666 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         note: the deck ran on 296 of the die's 1476 windows; --seed draws others

``make check-nested-pins`` finds every marker on an SRAM power pin inside a partition. ``ir`` passes with the
SRAM power counted once, at 1.31% on VDD and 1.48% on VSS.

Own checks
----------

``check-clock-latency`` failed because the integration notes still gave release 1.0's latency:

.. code-block:: text

   LATENCY FAIL SS: the built block's mean arrival is -13.7 ps from the notes
   LATENCY FAIL TT: the built block's mean arrival is -11.2 ps from the notes
   LATENCY FF: stated 378.0 ps +/- 10.0, measured mean 368.3 ps, ok

The trunk, the hub's tree and the partition's own insertion all moved with the layouts of release 1.1,
and the block's mean arrival with them, by 10 to 14 ps. The notes now give 522, 423 and 368 ps, which is what the chip
must deliver, and the check run again on the same flat timing reads ``LATENCY PASS``.

``check-rc-chan`` fails, as listed in ``signoff/pending``:

.. code-block:: text

   RC CORRELATION FAIL: largest difference +28.6 ps (target 20 ps) at
   u_dly_regs.g_group[2].g_read.u_value.q[8]$_DFF_P_/D, estimated 191.5 against extracted 162.9;
   mean -3.6 ps; 20 of 200 endpoints over the target, 0 untimed

Every other check passed: flat timing in all five cases, the scan shift through all 38 chains, the
four-state checks of both levels, the late-acknowledge bench, the Vt mix, both stage-margin checks, the
nested-pins check and the partition's equivalence proof.

Results
-------

============================== ========================= =========================
figure                         release 1.0 (chan-run4,   release 1.1 (chan-run5,
                               top-run3, flat-2)         top-run4, flat-3)
============================== ========================= =========================
partition setup, func SS       +47.9 ps                  +29.1 ps
partition hold, FF             +5.2 ps                   +4.9 ps
top setup, func SS             +10.0 ps                  +32.3 ps
top hold, FF                   +4.1 ps                   +3.3 ps
flat setup (SS), hold (FF)     +15.5 ps, +5.2 ps         +33.4 ps, +4.7 ps
phy_clk skew, both levels      53.7 ps                   28.9 ps
phy_clk insertion, latest      564.9 ps                  534.7 ps
phy_clk mean SS, TT, FF        539.0, 436.5, 380.4 ps    522.3, 422.8, 368.3 ps
crossing lag SS, TT, FF        -33.8, -19.6, -10.8 ps    -32.8, -19.9, -10.8 ps
rclk insertion                 168.4 ps                  169.1 ps
partition power                32.3 mW                   20.3 mW
top power                      264.9 mW                  169.0 mW
partition IR drop              0.29%                     0.28%
top IR drop, command           2.08% VDD, 2.35% VSS      1.31% VDD, 1.48% VSS
top DRC markers (M4.W.3)       2,818                     2,666
top global-route overflow      164                       5
top band use, worst segment    116 of 287 tracks         109 of 344 tracks
RC correlation                 -31.6 ps, 4 over          +28.6 ps, 20 over
stage margins                  both in window            both in window
top mutants, all and control   29/30, 18/20              29/30, 18/20
============================== ========================= =========================

The stage margins on this run:

.. code-block:: text

   partition: signed-off WNS 29.1 ps, window -0.9 to 29.1 ps
   placement 63.0 - 51 = 12.0, clock tree 7.0 + 5 = 12.0, global route 17.4 - 6 = 11.4
   top: signed-off WNS 32.3 ps, window 2.3 to 32.3 ps
   placement 46.5 - 33 = 13.5, clock tree 32.0 - 16 = 16.0, global route 20.3 - 16 = 4.3

The top's global route ends with 5 tracks of overflow, four of them where the trunk passes the repeater
block over ``u_chan2`` (x = 540 to 565 um) and one at the lane clock under ``u_chan2`` (record
top-overflow-1), which detailed routing clears.

Release runs and hand-off
-------------------------

The release runs ran on the same build from a clone of commit 2ba4e16, whose ``runs/signoff.csv`` holds this
run's record:

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL drumfish_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A first partition release run from c3f8e6f failed ``record`` on power (20.3 against the recorded 32.3 mW)
and setup slack, because that commit still held release 1.0's record. At the release the top's mutants
count its own bench only, and survivors 0, 22 and 95 stand there as listed in its configuration.

``make handoff`` with the sign-off runs' parasitics wrote 17 files for the partition and 21 for the top, each
set with its manifest (run handoff-4), and ``make check-handoff`` passed every level, corner and mode. Each
hand-off SDC, timed alone, gave every port and endpoint slack of its level's own constraints within
0.001 ps. ``make check-handoff-sdc-fails`` failed on the partition's SDC with one output budget changed by
20 ps.
