Clean make signoff of release 1.4 (chan-run7 to flat-9600-4)
=============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone of commit 9b5924f inside the
project's workspace, with an empty ``build/``, in 117 minutes. It built release 1.1, release 1.2's ECO and
the 9600 grade, and ran the sign-off command and every project check on each. It is the first clean run
with the timers scenario of the top bench, the synchronizer window model with the phase sweep, the grade's
new top grid, and stamps without the thread count.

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
   signoff-levels_9600: failed: check-clock-latency check-rc-chan
   signoff: failed: signoff-levels signoff-levels-9600

The runs are chan-run7, top-run6, chan-eco-4, top-eco-4, chan-9600-4 and top-9600-3. ``lock`` ran and
passed on all six. The grade's top passes ``bench``, ``gatesim``, ``coverage`` and ``mutants`` (95.8% of
lines, 91.2% of branches, 29 of 30 and 18 of 20 caught, survivors 27, 97 and 104 with the reasons of the
8533 top), and its only open item is its DRC ``tool:`` row, as at the other two tops. Each top's DRC read
the same M4.W.3 markers as before, all on SRAM power pins inside the partitions (``make
check-nested-pins``), with version 1.6d of the command.

The own checks failed on RC correlation (+28.6 ps in release 1.1 and +33.4 ps at the grade, both
listed) and on the grade's ``phy_clk`` latency against the integration notes:

.. code-block:: text

   LATENCY SS: stated 531.0 ps +/- 10.0, measured mean 517.0 ps, off
   LATENCY FAIL SS: the built block's mean arrival is -14.0 ps from the notes

The grade's top was laid out again on its new grid, and its tree now reaches the partitions 14 ps earlier
at every corner. The notes stated release 1.3's latency. They now state the built figures (commit
ba9be25), and ``make check-clock-latency-9600`` on this build then passed (517.0, 417.0 and 362.5 ps
against 517, 417 and 363 ps). The check was run again alone, from a clone of ba9be25 on this build. Every
other check passed on each of the three builds: flat timing in all five cases (flat-5, flat-eco-3,
flat-9600-4), the four-state checks, scan count and shift through all 38 chains, the late-acknowledge
bench, the Vt mix, the stage margins of both levels, the nested DRC pins, the equivalence proofs, the
ECO's frozen table and the grade's floorplan check.

Released layouts unchanged
--------------------------

Every synthesized netlist equals release 1.3's clean run (run chan-9600-3 and its neighbours, on this
machine), so the window model stays out of synthesis. The layouts of release 1.1, release 1.2 and the
grade's partition equal release 1.3's byte for byte (DEF, netlist and SPEF), and their GDS files have the
same digest once the writer's dates are left out (``scripts/gds_digest.py``)::

    chan/final/final.gds       2c67130bbf412b7c  2c67130bbf412b7c
    top/final/final.gds        e35b4afe916c6161  e35b4afe916c6161
    eco/chan/final/final.gds   a8a6e58b38eeee3a  a8a6e58b38eeee3a
    eco/top/final.gds          64bc4d0b8604614c  64bc4d0b8604614c
    9600/chan/final/final.gds  9382af1860876924  9382af1860876924

The sign-off SPEFs differ from release 1.3's only in their date lines. The figures of releases 1.1 and 1.2
in ``runs/signoff.csv`` came out unchanged.

The grade
---------

===================== ========================= ========================= =========================
figure                release 1.3 top           release 1.4 top           partition (chan-9600-4)
                      (top-9600-2, flat-9600-3) (top-9600-3, flat-9600-4)
===================== ========================= ========================= =========================
setup, SS             +8.8 ps; flat +23.5 ps    +3.3 ps; flat +17.1 ps    +20.3 ps
hold, FF              +1.2 ps; flat +1.2 ps     +4.1 ps; flat +4.1 ps     +5.2 ps
phy_clk skew          35.6 ps                   39.5 ps                   29.9 ps
phy_clk insertion     552.7 latest, 531.0 mean  543.4 latest, 517.0 mean  --
crossing lag at SS    -13.3 ps                  -14.1 ps (allowance 40)   --
power on the workload 194.2 mW                  194.1 mW                  23.4 mW
static IR drop        1.48% VSS, 1.31% VDD      1.31% VSS, 1.16% VDD      0.35%
global-route overflow 3 tracks                  4 tracks                  0
top DRC markers       2,666 (tool row)          2,818 (tool row)          --
===================== ========================= ========================= =========================

Both rails of the grade's top are within the 1.40% target, so 10% more SRAM power than the typical view
gives takes VSS to about 1.38%. The top's setup fell to +3.3 ps on ``ch7_dfi_rddata_en``, because the new
grid moved the placement, and its hold rose to +4.1 ps. Global route ends one track over release 1.3's,
on three M6 edges in the north strip and one M7 edge on an ``rclk`` net, which detailed routing clears.
The DRC markers differ in number because the command samples other windows of the new layout.

Release runs
------------

``signoff run --release`` on the grade's two configurations ran on this build from the same checkout,
whose ``runs/signoff.csv`` held this run's record, each with its own output folder (chan-9600-rel2,
top-9600-rel2):

.. code-block:: text

   SIGNOFF PASS drumfish_chan_9600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL drumfish_top_9600 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A release run takes no pending row as open, so the grade's top fails there on its DRC ``tool:`` row alone,
as release 1.1's top release run did (top-rel2). ``record`` passed on both.

Hand-off sets
-------------

``make handoff`` with each level's sign-off run named for its parasitics, then ``make check-handoff`` and
``make check-handoff-timing``, ran on this build from a clone of ba9be25 (run handoff-7, 38 minutes). The
partition's timing views of each set were written on that set's sign-off SPEF, and every check passed:

.. code-block:: text

   HANDOFF PASS build/handoff: every level, corner and mode; largest difference 1.022 ps (drumfish_top-typical)
   HANDOFF PASS build/handoff-eco: every level, corner and mode; largest difference 1.022 ps (drumfish_top-typical)
   HANDOFF PASS build/9600/handoff: every level, corner and mode; largest difference 1.751 ps (drumfish_chan-typical)
   HANDOFF TIMING PASS build/9600/handoff func slow: setup WNS 4.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 20.1 ps, ...
   HANDOFF TIMING PASS build/9600/handoff func fast: setup WNS 213.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 4.1 ps, ...
   HANDOFF TIMING PASS every set

Each top on its shipped views, worst setup at SS and hold at FF, in ps:

============= ================ ================ ================
set           func             shift            top's own run
============= ================ ================ ================
release 1.1   +33.9, +3.3      +4866.0, +5.0    +32.3, +3.3
release 1.2   +26.4, +3.3      +4866.0, +5.0    +25.2, +3.3
grade 9600    +4.4, +4.1       +4758.9, +4.9    +3.3, +4.1
============= ================ ================ ================

Release 1.2's partition manifest gives its own 65,287 instances.

Not run here
------------

The grade's release runs and the hand-off sets ran on this build afterwards (above). The commits after
9b5924f change documents, records and the integration notes' latency rows, none of which a layout or a
sign-off run reads, except that the latency check reads the notes.
