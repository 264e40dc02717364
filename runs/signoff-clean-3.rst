Clean make signoff of releases 1.1, 1.2 and the 9600 grade (chan-run6 to flat-9600-3)
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone of commit e30b827 inside the
project's workspace, with an empty ``build/``, in 111 minutes. It built release 1.1, then release 1.2's ECO
on release 1.1's routed partition, then the 9600 grade from its patched sources, and ran the sign-off
command and every project check on each. It is the first run of release 1.2's ECO from an empty build.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS drumfish_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumfish_chan_9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_9600 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-levels: failed: check-rc-chan
   signoff-levels_9600: failed: check-rc-chan
   signoff: failed: signoff-levels signoff-levels-9600

The runs are chan-run6, top-run5, chan-eco-3, top-eco-3, chan-9600-3 and top-9600-2. The clone stood in the
workspace, so ``lock`` ran and passed on all six. Each open item stands on a row of ``signoff/pending``:
the three tops' DRC on their ``tool:`` rows (2,666 M4.W.3 markers each), and the grade top's timers bench
run on its four rows (record grade-9600-1). The own checks failed only on RC correlation, at +28.6 ps
for release 1.1 and +33.4 ps at the grade, both listed:

.. code-block:: text

   RC CORRELATION FAIL: largest difference +33.4 ps (target 20 ps) at
   u_dly_regs.g_line[97].g_reg.u_shadow.u_gate.u_icg/ENA, estimated 123.1 against extracted 89.7;
   mean -6.6 ps; 6 of 200 endpoints over the target, 0 untimed

Every other check passed on each of the three: flat timing in all five cases (flat-4, flat-eco-2,
flat-9600-3), the phy_clk latency of the integration notes, the four-state checks, the scan count and
shift through all 38 chains, the late-acknowledge bench (at 0.8333 ns at the grade), the Vt mix, the
stage margins of both levels, the nested DRC pins, the equivalence proofs (release 1.1's synthesis, the
ECO's synthesis, and the grade's routed netlist), the ECO's frozen table and the grade's floorplan check
(53.7% at the start, at most 56%).

Releases 1.1 and 1.2 unchanged
------------------------------

``runs/signoff.csv`` came out unchanged for all four configurations of releases 1.1 and 1.2; only the
grade's rows changed. Their build products equal those of a build of release 1.2's commit ac3af34 made
on this machine the same day (run r12-ref): 25 netlists, DEFs, SPEFs and views byte for byte, and the four
GDS files with the same digest once the writer's dates are left out (``scripts/gds_digest.py``; a GDS
with one changed byte gives another digest, and a file that is no GDS stops it)::

    chan/final/final.gds      2c67130bbf412b7c  2c67130bbf412b7c
    top/final/final.gds       e35b4afe916c6161  e35b4afe916c6161
    eco/chan/final/final.gds  a8a6e58b38eeee3a  a8a6e58b38eeee3a
    eco/top/final.gds         64bc4d0b8604614c  64bc4d0b8604614c

Release 1.1's own figures are those of its earlier clean run: setup +29.1 ps and +32.3 ps, flat latency
522.3, 422.8 and 368.3 ps, RC correlation +28.6 ps.

The grade
---------

===================== ======================= =====================================
figure                partition (chan-9600-3)  top (top-9600-2), flat (flat-9600-3)
===================== ======================= =====================================
setup, SS             +20.3 ps                +8.8 ps; flat +23.5 ps
hold, FF              +5.2 ps                 +1.2 ps; flat +1.2 ps
phy_clk skew          29.9 ps                 35.6 ps over both levels
phy_clk insertion     210.8 ps mean           552.7 ps latest, 531.0 ps mean
rclk insertion        --                      186.8 ps latest from the top's port
crossing lag at SS    --                      -13.3 ps (allowance 40 ps)
power on the workload 23.4 mW                 194.2 mW
static IR drop        0.35%                   1.48% VSS, 1.31% VDD
cells                 27,805 placed           188,889 in all levels
SLVT                  1.0%                    0.2%
global-route overflow 0                       3 tracks on 3 gcell edges
throughput            172.81 Gb/s each way    172.7 Gb/s each way
===================== ======================= =====================================

The partition's layout equals that of the fit check build (grade-fit-5), and its stage margins lie in the
window (placement +0.6, tree +1.7, global route +7.5 ps within -9.7 to +20.3 ps). The top's drop is
higher than on the grid's own check (1.44%, top-9600-ir-2), because the partition built with the grade's
crossing bound draws 23.4 mW against 22.7 mW.

Release runs
------------

``signoff run --release`` on the grade's two configurations ran on this build from the same checkout, whose
``runs/signoff.csv`` held this run's record (chan-9600-rel1, top-9600-rel1):

.. code-block:: text

   SIGNOFF PASS drumfish_chan_9600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL drumfish_top_9600 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, drc; not applicable: frozen, antenna, rebuilt, faults

A release run takes no pending row as open: the top fails on its DRC ``tool:`` row, as release 1.1's top
release run did (top-rel2), and on its timers bench run. ``record`` passed on both.

Hand-off sets
-------------

``make handoff`` with each level's sign-off run named for its parasitics, then ``make check-handoff``, ran on
this build after the release runs (run handoff-5, 14 minutes). The three sets were written with every
manifest passing, 17 files for each partition and 21 for each top. Release 1.1's and 1.2's sets pass the
check. The grade's set fails on one arc:

.. code-block:: text

   dfi_rddata[0]    output   phy_clk    clock-to-output, late         350.6      355.6      5.1
   HANDOFF FAIL drumfish_chan slow: 1 arcs beyond 5 ps, dfi_rddata[0] clock-to-output, late differs by 5.1 ps first
   HANDOFF FAIL sets: grade-9600

The partition's views are the ones the top was built with, written on the flow's extraction, while the
set's SPEF and the check's own timing are the sign-off run's. The flow reads this path 5.1 ps fast, one of
the errors that the grade's RC correlation row lists. With the flow's parasitics throughout, the grade's
set passed on a build of commit 7c1f133. The miss stands in ``signoff/pending`` (``handoff_9600``).

Not run here
------------

The release runs of the grade's two configurations and the hand-off sets ran on this build afterwards
(chan-9600-rel1, top-9600-rel1, handoff-5). The commits after e30b827 up to the release change documents,
records, the pending list, the picture scripts and a GDS digest script, none of which a layout or a
sign-off run reads.
