Clean make signoff of release 1.5 (chan-run8 to flat-9600-5, handoff-8)
=======================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone of commit b94310b with an
empty ``build/``, in 132 minutes. It built release 1.1 from the mended RTL of release 1.5, release 1.2's
ECO on it and the 9600 grade, and ran the sign-off command and every project check on each. The grade was
also built alone in a second empty build folder from the same commit; its DEF, SPEF and netlist files have
the same sha256 and its recorded figures are the same. ``runs/signoff.csv`` is this run's record.

An earlier clean run at ef82fde gave release 1.1's and the grade's partition the same recorded figures. Its
ECO failed ``frozen``, ``clocks`` and ``electrical`` on the partition, which commit 858e595 mends, and its
top's global-route margin read 5.2 ps pessimistic, which b94310b refits. Its build was lost with its
machine before the rest finished, so it is not a record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL drumfish_top_eco (not signed off): 26 passed; failed: ir, electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_9600 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-levels: failed: check-rc-chan
   signoff-levels_9600: failed: check-rc-chan check-margins-chan check-margins-top
   signoff: failed: signoff-levels signoff-top-eco signoff-levels-9600

The runs are chan-run8, top-run7, chan-eco-5, top-eco-5, chan-9600-5 and top-9600-4.

The ECO's top fails two checks:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst u_chan1/scan_in[1] 0.2961 ns (at most 0.285)
   fail drop/VSS: 1.5001 % (at most 1.5), 10.5 mV at u_chan2 (501.471, 27.73)

- Slew. The ECO top keeps release 1.1's top layout, where a hold buffer (HB4xp67) drives each partition's
  ``scan_in[1]``. In release 1.1's view that pin is 12.95 fF and takes 0.244 ns against a 0.291 ns limit.
  In the ECO's view it is 15.83 fF with a 0.285 ns limit: the pin's 60 um route to its first cell is
  unchanged, but its coupling capacitance grew from 2.9 to 6.0 fF beside the ECO's new nets.
- IR drop. The ECO partition's power rose to 20.62 mW (release 1.1's partition 20.53 mW), which takes
  release 1.1's top grid from 1.4934% to 1.5001% on VSS. The plan listed this grid's thin margin as a
  risk.

Neither was mended: both need a new run of the top layout (the grade's grid, and a slew margin on the
partitions' scan inputs), which did not fit in this release's time.

Own checks
----------

- Flat timing passed in every case on all three builds: flat-6 (+44.0 ps setup, +4.0 ps hold, skew 29.5 ps
  over 47,296 registers, latest 536.3 ps, rclk latest 183.1 ps), flat-eco-4 (+6.7 ps, +4.0 ps, skew
  54.7 ps over 50,112 registers, latest 562.2 ps) and flat-9600-5 (+21.2 ps, +2.6 ps, latest 529.4 ps).
- The ``phy_clk`` latency of the integration notes passed on all three (release 1.1: 517.0, 417.8 and
  363.4 ps; ECO: 523.4, 422.6 and 367.4 ps; grade: 507.3, 410.2 and 357.0 ps).
- Four-state checks, scan count and shift of every chain, the late-acknowledge bench, the Vt mix, the nested
  DRC pins, the equivalence proofs and the ECO's frozen table passed.
- RC correlation failed as before: +33.9 ps, 5 of 200 over, mean -3.0 ps (chan-run8), and -31.8 ps, 7 of
  200 over, mean -5.5 ps at the grade (chan-9600-5).
- Stage margins passed at both levels of release 1.1. At the grade they failed: the partition's placement
  is pessimistic by 0.9 ps and its clock tree by 6.9 ps (signed-off WNS 26.8 ps), and the top's global
  route optimistic by 19.1 ps. They were not fitted again; a fit of the partition's margins moves cells.

Hand-off (handoff-8)
--------------------

``make handoff`` with the six sign-off runs' parasitics, then ``make check-handoff`` and ``make
check-handoff-timing``, on this build, in 35 minutes:

.. code-block:: text

   HANDOFF PASS build/handoff: every level, corner and mode; largest difference 0.967 ps (drumfish_top-typical)
   HANDOFF PASS build/handoff-eco: every level, corner and mode; largest difference 0.967 ps (drumfish_top-typical)
   HANDOFF PASS build/9600/handoff: every level, corner and mode; largest difference 0.913 ps (drumfish_top-fast)
   HANDOFF TIMING PASS every set

Not done: the release runs of the sign-off command on this build, and the fits above.
