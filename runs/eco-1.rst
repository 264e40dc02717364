ECO of the programmable training command words (eco-dev-1 to eco-dev-4, chan-eco-1 and -2, top-eco-1 and -2)
==================================================================================================================

The ECO takes release 1.1's routed partition (the database of run chan-run5) to the patched RTL of
``eco/training_words.patch``. Synthesis of the patched RTL gives 23,020 cells, 1,014 more than release 1.1's,
with 352 new registers and 18 new clock gates. The development builds ran on the build of the clean run of
release 1.1, with the ECO scripts as they then stood.

First builds
------------

The first build (eco-dev-1) legalized the new cells at the mean place of their loads. Around the register
file there was no free site, so 1,021 cells moved up to 25.6 um, all packed into about 20 by 20 um. The
incremental global route, which did not yet set release 1.1's layers and reserves, left an overflow of
10,048, and detailed routing stopped after 12 rounds with 16,216 violations, nearly all in that window:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26731.      (round 0)
   [INFO DRT-0199]   Number of violations = 16216.      (round 12)
   [WARNING DRT-9910] 19300 violations are left after 12 rounds; this call does not close the route.

The ECO stage now sets release 1.1's layers and reserves, and spreads the new cells by incremental global
placement at the flow's density (0.62) with release 1.1's cells fixed. The overflow fell to 719 tracks
before repair, and detailed routing closed in ten rounds.

The new clock gates drove their flops directly from release 1.1's leaf nets, so the new flops clocked one
buffer stage late, and hold repair added about 600 buffers (eco-dev-2). Each gate now drives its flops
through one BUFx24, as release 1.1's register gates do, and is hung on the tree net within 40 um whose
arrival brings its flops nearest the mean arrival of release 1.1's ``phy_clk`` flops. Skew over all
``phy_clk`` registers went from 96.4 ps to 37.9 ps (eco-dev-3).

A make call of the first equivalence attempt overrode the partition's source list, which rewrote the
synthesis stamp, so that the next call built release 1.1's synthesis, floorplan and placement again. They
came out the same (the clock tree's stamp, which hashes the placed DEF, did not move), and the ECO's checks
now set only variables of their own.

The repair moved 19 cells of release 1.1 to make room for its buffers, which the frozen placement fails.
The ECO stage now locks every cell of release 1.1 from the start and checks after each step that none
moved or changed size; it moved none in every later build.

Equivalence
-----------

The first patch cut the copied cones at routed nets whose simulated values matched. The equivalence check
of the routed ECO netlist against the patched RTL found a difference at ``dfi_error`` in the fourth cycle
(eco-dev-4). A second simulation of the ECO netlist against the new synthesis found three read-data
registers that the first had taken as unchanged, because only a read of one new address shows them, and
clock gate enables matched to release 1.1 nets that differed only on rare writes. The patch now takes a
register as changed wherever new registers reach it through logic, copies cones down to registers, ports
and macro pins, and reuses only routed gates of the same kind on the same inputs. With that patch the
synthesized netlist proves equal to the patched RTL in 8 s, and the sign-off command proves the routed
netlist equal to the synthesized one and to the RTL (run chan-eco-1). The equivalence checker's own proof of the routed
netlist against the RTL found neither a difference nor a proof in 1,500 s, so the project's check proves
the synthesized netlist and the sign-off command the step from there.

The ECO
-------

=============================== ============================
figure                          chan-eco-1 and chan-eco-2
=============================== ============================
registers rewired               52: ``cmd_ca`` (14), ``cmd_cs`` (4), ``cmd_valid``, the read value (30), ``err[3]``, ``err[7]``, ``dfi_error``
registers and clock gates added 352 and 18
cells of the patch              1,634 (97 routed gates reused)
cells removed                   277
repair cells                    277 before routing, 9 on the extracted wires
cells added (sign-off)          1,938
cells moved or resized          0
nets rerouted                   3,780
scan chains                     1,965, 1,965, 1,965 and 1,964 cells
=============================== ============================

Release 1.1's signed-off figures beside the ECO's sign-off run:

=============================== ==================== ====================
figure                          release 1.1          release 1.2 ECO
                                (chan-run5)          (chan-eco-2)
=============================== ==================== ====================
setup WNS (SS)                  +29.1 ps             +10.7 ps
hold WNS (FF)                   +4.9 ps              +4.9 ps
phy_clk skew                    25.4 ps              43.4 ps
placed cells                    26,331               27,992
utilization                     55.9%                57.9%
power                           20.3 mW              20.4 mW
IR drop                         0.28%                0.28%
=============================== ==================== ====================

The worst setup path of the ECO is ``bc_addr[5]`` into the bus request register, +10.7 ps, and the worst
hold end is release 1.1's. The router stopped on nothing once the cells were spread; the DRT-1231 trap of
ECO routes did not occur.

Run chan-eco-1 failed only on its mutants (23 of 30, against 26) and on ``record``, which needs a recorded
row. Its mutants then came from the register file and the gated register alone, because the kept module
``chan_train`` held the command generator out of the draw. With the keep list corrected the draw caught 20
of 30. The partition bench then got checks of step codes 0 and 7, of writes that a step does not hold, of
the held low half of ``PAT_DATA``, of ``STATUS.error``, of ``UNREACH`` and the lanes' restart after
``phy_rst_n``, and a sweep of every operand position of MRW and MRR; each was seen to fail on its mutant in a
copy of the RTL. The four survivors left (4, 6, 23 and 28) have no effect at the ports that the
specification defines, and stand in the configuration with their reasons.

Sign-off
--------

Both ECO configurations then ran from a checkout of c295f8d, with ``--record`` (runs chan-eco-2 and
top-eco-2). The partition's layout is the one of chan-eco-1, since only the benches had changed.

.. code-block:: text

   SIGNOFF PASS drumfish_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN drumfish_top_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutants caught 26 of 30 and all 20 in control logic, and its coverage is 99.2% of lines
and branches. The top's first ECO run (top-eco-1) failed LVS, because release 1.1's top GDS still held
release 1.1's partition; the top's ECO GDS is now release 1.1's top DEF merged with the ECO partition's
GDS by the flow's own GDS step, and LVS passes on it. A second run was stopped during its DRC so that the
partition could finish first, which ``levels`` needs. The top's DRC gives the 2,666 M4.W.3 markers of
release 1.1 (``tool:`` row).

=============================== ==================== ====================
figure                          release 1.1          release 1.2
                                (top-run4)           (top-eco-2)
=============================== ==================== ====================
top setup WNS (SS)              +32.3 ps             +25.2 ps
top hold WNS (FF)               +3.3 ps              +3.3 ps
power                           169.0 mW             169.7 mW
IR drop                         1.48%                1.48%
DRC markers (tool row)          2,666                2,666
=============================== ==================== ====================

Checks on the ECO's layouts
---------------------------

``make signoff-eco-checks`` passed on chan-eco-2 and top-eco-2. Flat timing of both levels (flat-eco-1)
passed every case:

.. code-block:: text

   flat: clock phy_clk registers 50023 mean 526.3 earliest 508.8 latest 555.7 (u_chan2/u_regs.g_cmd_word[8].u_word.q[16]) skew 46.9
   flat: worst setup slack 21.3 ps      (slow func)
   flat: worst hold slack 4.7 ps        (fast func)
   LATENCY PASS
   SCAN COUNT drumfish_chan: 7857 scan flops, each on one chain
   SCAN PASS every chain of drumfish_top
   NESTED PINS PASS
   Verdict: EQUIVALENT (exit 0)       (the ECO's synthesis against the patched RTL)
   ECO FROZEN PASS: the committed table is this build's

The latest registers at the top are the new command words, whose gates hang on leaf nets of the partition's
tree; the skew of 46.9 ps stays within 100 ps and the latest insertion of 555.7 ps within 595 ps. Release
1.2's hand-off set (handoff-eco-1) was written by ``make handoff-views`` on the ECO partition and the top's
merged GDS with both sign-off runs' parasitics; ``make check-handoff`` was not run on it.
