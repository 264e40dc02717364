Clean make signoff of release 1.6 (chan-run9 to flat-9600-6, handoff-9)
=======================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone of commit 90028a4 with an
empty ``build/``, in 131 minutes. It built release 1.1 from the RTL with the 64-cycle drain, release
1.2's ECO on it and the 9600 grade, and ran the sign-off command and every project check on each. CI ran
beside it on a second clone of the same commit and passed 40 of 40 steps in 1,143 s at four jobs.
``runs/signoff.csv`` is this run's record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_9600 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-levels: failed: flat-timing check-clock-latency check-rc-chan
   signoff-eco-checks: failed: flat-timing check-clock-latency
   signoff-levels_9600: failed: check-clock-latency check-rc-chan
   signoff: failed: signoff-levels signoff-eco-checks signoff-levels-9600

The runs are chan-run9, top-run8, chan-eco-6, top-eco-6, chan-9600-6 and top-9600-5. Every top is open on
the DRC ``tool:`` row alone: 2,950 markers of M4.W.3 on release 1.1's and 1.2's tops and 2,666 on the grade's, each on an SRAM power
pin inside a partition, as ``make check-nested-pins`` finds for every marker.

================================ ================= ================= =================
figure                           release 1.1       release 1.2 (ECO) 9600 grade
================================ ================= ================= =================
partition setup, hold            +37.4, +5.3 ps    +30.2, +5.3 ps    +2.9, +5.4 ps
top setup, hold                  +53.8, +3.5 ps    +21.5, +3.6 ps    +8.0, +5.7 ps
flat setup (SS), hold (FF)       +58.0, -0.1 ps    +12.2, -0.1 ps    +14.5, +5.4 ps
flat phy_clk skew, latest        43.5, 518.2 ps    61.8, 544.4 ps    39.4, 546.6 ps
flat phy_clk mean, SS, TT, FF    495.3, 400.7,     506.2, 409.0,     524.2, 427.0,
                                 349.2 ps          356.3 ps          373.6 ps
partition power, IR drop         20.0 mW, 0.25%    20.1 mW, 0.25%    22.9 mW, 0.39%
top power                        166.7 mW          167.3 mW          190.1 mW
top IR drop, VSS and VDD         1.12%, 0.99%      1.12%, 1.00%      1.28%, 1.14%
worst top slew at SS             0.215 ns of 0.32  0.215 ns of 0.32  0.237 ns of 0.32
ECO cells added, nets rerouted   --                2,006, 3,883      --
================================ ================= ================= =================

Release 1.2's top, which failed ``ir`` and ``electrical`` in release 1.5, passes both on the six-strap grid
with a buffer at each partition scan input (``u_chan1/scan_in[1]`` had read 0.296 ns against 0.285 ns, and
VSS 1.5001%). The grade's worst slew at SS is ``remap16900/A``.

Own checks
----------

- Flat timing failed on hold at FF in the functional mode, on release 1.1 (-0.07 ps) and release 1.2
  (-0.08 ps), both on the path from ``scan_in[9]`` into partition 2's lane 1 chain; every other case passed
  (record ``drain-rebuild-1.rst``, section 3).
- The ``phy_clk`` latency check failed on release 1.1 (495.3 ps mean at SS against 526 ps stated) and release
  1.2 (506.2 ps), because the top's tree on the six-strap grid reaches the partitions some 20 to 30 ps
  earlier. The integration notes now state 501, 405 and 353 ps, which both builds meet within 10 ps; the
  check was run again on this build at the commit that changed the notes: ``LATENCY PASS`` for release 1.1, release 1.2 and the grade.
- RC correlation failed: -37.8 ps, 29 of 200 over, mean -1.9 ps (chan-run9), and -42.0 ps, 6 of 200 over, mean -5.6 ps, at the grade (chan-9600-6).
- Stage margins passed at both levels of release 1.1 and at both levels of the grade, whose margins that steer no repair were fitted on grade-fit-6 (record ``drain-rebuild-1.rst``).
- The four-state checks, scan count and shift of every chain, the late-acknowledge bench, the Vt mix, the
  nested DRC pins, the equivalence proofs and the ECO's frozen table passed.

Hand-off (handoff-9)
--------------------

On the same build: ``make handoff-views`` with each configuration's sign-off parasitics
(``HANDOFF_CHAN_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` naming ``build/signoff/drumfish_chan`` and
``drumfish_top``, then the ECO's and the grade's runs, as ``make handoff`` passes them), then ``make
check-handoff`` and ``make check-handoff-timing``; release 1.1's and 1.2's views were written beside the grade's
sign-off, and the whole took about an hour of wall time:

.. code-block:: text

   HANDOFF PASS build/handoff: every level, corner and mode; largest difference 0.977 ps (drumfish_top-fast)
   HANDOFF PASS build/handoff-eco: every level, corner and mode; largest difference 0.977 ps (drumfish_top-fast)
   HANDOFF PASS build/9600/handoff: every level, corner and mode; largest difference 1.379 ps (drumfish_top-typical)
   HANDOFF TIMING PASS every set

Each top on its shipped views met setup and hold at SS and FF in both modes; the smallest hold was +2.3 ps
(release 1.1 and 1.2, fast) and +5.3 ps (grade), the smallest setup +21.4 ps (release 1.2, slow) and
+11.2 ps (grade, slow).

Not done: the release runs of the sign-off command on this build.
