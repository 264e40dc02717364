Clean make signoff and release runs (chan-run4, top-run3, flat-2, chan-rel1, top-rel1)
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit f547ebf with ``build/`` empty. It built both levels
from the RTL to GDS, ran the sign-off command on each (``-j 4``) and then every project check, and wrote the
command's figures to ``runs/signoff.csv``. The command's release runs (``--release``, ``-j 8``) then ran on
the same build, the partition's at commit e950ae9 and the top's at be0c272, which differ from f547ebf in the
recorded figures, report-only margins, test harnesses and documents, not in anything that the layouts are
built from.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna,
   rebuilt, faults, record
   signoff: failed: check-rc-chan check-margins-top

   SIGNOFF PASS drumfish_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL drumfish_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The partition signs off, and passes its release run, where the recorded figures are compared too. The top
fails its release run only on ``ir`` and ``drc``, which a release may not leave open. On the sign-off run
the top passes every check of the command but ``ir`` and ``drc``, whose rows in
``signoff/pending`` have ``tool:`` reasons, and the project's own checks that stand in for them pass:

.. code-block:: text

   IR SPREAD VDD top 0.676% (4.73 mV) at (818.994, 74.250) M2, outside the partitions + partition 0.294% = 0.971% (limit 2.0%)
   IR SPREAD VSS top 0.709% (4.96 mV) at (820.074, 74.520) M2, outside the partitions + partition 0.246% = 0.955% (limit 2.0%)
   NESTED PINS: 2818 markers of M4.W.3, 2818 on SRAM power pins inside partitions

Of the project's checks, ``check-rc-chan`` fails as listed (-31.6 ps against 20 ps, record
rc-correlation-1), and ``check-margins-top`` failed until the top's margins were set again from this run
(record stage-margins-1). Every other check passed: flat timing in all five cases, the clock latency of the
integration notes, the four-state checks, the scan shift of all 38 chains, the late-acknowledge bench, the
Vt mix, the partition's stage margins, the nested SRAM pin markers, the spread IR drop and the partition's
equivalence.

At the release the top's mutants count the top's own bench only. The check passes, but survivors 0 and 22
(the clear of ``BUS_TIMEOUT``) and 95 (the bus master's acknowledge record in reset), which the
late-acknowledge bench catches on the sign-off run, survive there.

Figures
-------

========================== ============================ ============================
figure                     partition (chan-run4)        top (top-run3)
========================== ============================ ============================
setup WNS, SS              +47.9 ps                     +10.0 ps
hold WNS, FF               +5.2 ps                      +4.1 ps
power on the workload      32.3 mW                      264.9 mW
static IR drop             0.29%                        2.35% lumped (tool row), 0.97% spread with the partition
DRC                        0                            2,818 markers of M4.W.3 (tool row)
mutants, all and control   26/30, 20/20                 29/30, 18/20
coverage, lines, branches  99.2%, 99.2%                 95.3%, 90.6%
cells, placed              26,291                       23,997 and eight partitions
die                        188.19 x 73.71 um (13,871)   1,630.85 x 81.81 um (133,420)
========================== ============================ ============================

Flat timing of both levels (flat-2): setup +15.5 ps at SS, hold +5.2 ps at FF, ``phy_clk`` skew 53.7 ps over
47,207 registers, insertion 564.9 ps latest and 539.0, 436.5 and 380.4 ps mean at SS, TT and FF, read FIFO
crossing lag -33.8 ps at SS and -10.8 ps at FF, and the read clocks' insertion 168.4 ps.

Not checked
-----------

The top's DRC ran on 296 of its 1,476 windows, as the command draws them. The hand-off views were written
from this build afterwards (record handoff-views-1, run handoff-3). The ``-fails`` targets of the own checks
were not part of ``make signoff``; ``flat-lag-fails``, ``check-ir-spread-fails``,
``check-nested-pins-fails`` and the top's margin check on its failing settings were run on this build
afterwards and failed as they should.
