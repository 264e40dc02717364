Synchronizer window model and rclk phase sweep (window-sweep-1)
===============================================================

The partition's offset runs placed both lanes' ``rclk`` at 3% and 97% of the period and apart. In a
zero-delay simulation the restart marker is then sampled at the same ``phy_clk`` edge for every phase, so
those runs give the same pointers, offsets and latency whatever the phase, and the case that the read path
allows, where the synchronizer takes one more edge, is never reached. The bench also took the trained offset
from the design, so no phase could make it fail.

The fix gives ``sync_2ff`` a simulation model of its first stage's window, behind the project's macro
``SYNC_WINDOW_MODEL``, which only the partition bench's defines set. A change of ``d`` within 35 ps before a
``clk`` edge is taken at that edge or at the next, chosen by a seeded generator. The window is the widest
aperture of ``DFFHQNx1_ASAP7_75t_L`` at SS at the slews of the two marker synchronizers on chan-run6 and
chan-9600-3 (13.3 ps of setup and 19.2 ps of hold). The run ``+test=train +sweep=phase`` carries a phase
sweep after its training test: 16 steps over the whole period with unequal lane delays, then steps inside
the window until the synchronizer has taken both edges there. Each step checks ``RD_OFFSET`` and each lane's
measured extra edge against the reference model's rule, which reads the slice model's phases and delays,
runs 24 back-to-back writes and reads with data checks, and holds a lane at offset 2 to 6 cycles.

Netlists
--------

Release 1.1's partition and top, release 1.2's partition and the grade's partition and top were synthesized
from the worktree at 7c802d5 before the change and again after it, on one build folder. Every netlist came
out byte for byte the same, so every later stage of the flow has the same inputs.

=================================== ==================================================================
netlist                             sha256, before and after
=================================== ==================================================================
``build/chan/synth/synth.v``        ``d75f29eb528e1b5606b8b7f98abd0306d272fedbc98a8a26e5667d9d99a97520``
``build/top/synth/synth.v``         ``506c86fb74c66f218063f4c7b21038972bf97bb306f625ec36a8f75fab67021b``
``build/eco/chan/synth/synth.v``    ``df609b2864892ea691ab6f7e02820e95dc370133d105b766a46751d29ab19392``
``build/9600/chan/synth/synth.v``   ``5b5d136f9f4df8e87e8bdfcd3402ed81ee053cb709680256e6f1f1730b0e4538``
``build/9600/top/synth/synth.v``    ``54058892c436c502ea7d84db8bc55ed63f2b72c1fce6814a76c28c1fffd87004``
=================================== ==================================================================

The partition digests are also those of the release 1.3 clean run's build (``signoff-clean-3.rst``). The
top's synthesis reads the partition's slow view, which this build wrote from its placed partition in both
runs. A third synthesis after the last edit of the wrapper, a comment, gave the same three partition
netlists. By then the build held the clean run's partition layouts, copied in for gate simulation, so the
views came from those, and the two tops came out as the clean run's own top netlists
(``3b7506433226a9d90f748e7e98e84437dd188a5f5ea6e88358784de1a6ca4a11`` and
``fcedebee4193f7ca5dfc4a89adaab3d2cad2bbf315b26bbdab1c9bab6b2b046e``).

Trained offsets
---------------

Each pair is lane 0 / lane 1: phases in ps after the ``phy_clk`` edge at 0.9375 ns (8533) and 0.8333 ns
(9600), lane delays in cycles, trained offsets and the extra edges that the latency showed. A lane's latency
from its FIFO write to ``dfi_rddata`` is its offset plus its extra edge plus 3. The bench seed was 69498 at
both periods.

===== ============ ============ ======= ======== ============= =========== ============= ===========
step  phases, 8533 phases, 9600 delays  window   offsets, 8533 extra, 8533 offsets, 9600 extra, 9600
===== ============ ============ ======= ======== ============= =========== ============= ===========
0     29 / 440     26 / 391     0 / 1   - / -    3 / 2         0 / 0       3 / 2         0 / 0
1     88 / 498     78 / 443     1 / 2   - / -    3 / 2         0 / 0       3 / 2         0 / 0
2     146 / 557    130 / 495    2 / 0   - / -    2 / 4         0 / 0       2 / 4         0 / 0
3     205 / 615    182 / 547    0 / 1   - / -    3 / 2         0 / 0       3 / 2         0 / 0
4     264 / 674    234 / 599    1 / 2   - / -    3 / 2         0 / 0       3 / 2         0 / 0
5     322 / 732    286 / 651    2 / 0   - / -    2 / 4         0 / 0       2 / 4         0 / 0
6     381 / 791    338 / 703    0 / 1   - / -    3 / 2         0 / 0       3 / 2         0 / 0
7     440 / 850    391 / 755    1 / 2   - / -    3 / 2         0 / 0       3 / 2         0 / 0
8     498 / 908    443 / 807    2 / 0   - / in   2 / 4         0 / 0       2 / 4         0 / 0
9     557 / 29     495 / 26     0 / 1   - / -    3 / 2         0 / 0       3 / 2         0 / 0
10    615 / 88     547 / 78     1 / 2   - / -    3 / 2         0 / 0       3 / 2         0 / 0
11    674 / 146    599 / 130    2 / 0   - / -    2 / 4         0 / 0       2 / 4         0 / 0
12    732 / 205    651 / 182    0 / 1   - / -    3 / 2         0 / 0       3 / 2         0 / 0
13    791 / 264    703 / 234    1 / 2   - / -    3 / 2         0 / 0       3 / 2         0 / 0
14    850 / 322    755 / 286    2 / 0   - / -    2 / 4         0 / 0       2 / 4         0 / 0
15    908 / 381    807 / 338    0 / 1   in / -   3 / 2         0 / 0       3 / 2         0 / 0
16    928 / 469    823 / 417    1 / 1   in / -   2 / 3         1 / 0       2 / 3         1 / 0
17    234 / 912    208 / 808    0 / 1   - / in   4 / 2         0 / 1       4 / 2         0 / 1
18    918 / 932    813 / 828    1 / 0   in / in  2 / 3         1 / 1       2 / 3         1 / 1
19    908 / 922    803 / 818    2 / 2   in / in  2 / 2         0 / 0       2 / 2         0 / 0
===== ============ ============ ======= ======== ============= =========== ============= ===========

The window column marks a lane whose marker write lies inside the window. Outside the window the offsets
follow the lane delays alone, as the rule says. Inside it the marker changed 14 times at each period (its
rise at each restart and its fall at each capture reset), the synchronizer took 5 of these one edge late,
and three lanes reached ``dfi_rddata`` in 6 cycles at offset 2 with the extra edge (steps 16, 17 and 18).

Mutants of the offset rule
--------------------------

Two copies of the RTL, kept out of the repository, were run with the sweep at both periods (the grade's on
its patched sources). The first restarts the read pointer one entry behind, so that every entry is read one
edge late and k is ``RD_OFFSET``\+1 at every phase (``tests/cases/restart_one_late.patch``, ``make
check-sweep-fails`` and ``check-sweep-fails-9600``)::

    -  assign restart_sum = 6'(4 + DEPTH) - 6'(offset);
    +  assign restart_sum = 6'(3 + DEPTH) - 6'(offset);

The training test before the sweep passes on it. Each sweep step fails, at 0.9375 ns::

    ERROR cycle 79107 (train): step 0: offsets 3/2 with extra edges 1/1, the reference allows 3/2 (0/0)
    ERROR cycle 80865 (train): step 8: offsets 2/4 with extra edges 1/1, the reference allows 2/4 (0/0) 2/3 (0/1)
    ERROR: tb/chan/drumfish_chan_tb.sv:653: lane 1 read latency 7 phy_clk at the minimum offset exceeds 6

and at 0.8333 ns::

    ERROR cycle 79116 (train): step 0: offsets 3/2 with extra edges 1/1, the reference allows 3/2 (0/0)

The other ten runs and the training run without the sweep all pass on that copy at 0.9375 ns, because the
bench accepted one extra edge at any phase. Only the sweep catches it.

The second copy trains lane 0 one too high in the offset step::

    -            offset0 <= delta0[3:0] + 4'd2;
    +            offset0 <= delta0[3:0] + 4'd3;

The training test fails first, on its data and latency. With the error limit raised the sweep fails in 19 of
its 20 steps at 0.9375 ns and in 22 of 23 at 0.8333 ns, for example::

    ERROR cycle 79105 (train): step 0: offsets 4/2 with extra edges 0/1, the reference allows 3/2 (0/0)
    ERROR cycle 79114 (train): step 0: offsets 4/2 with extra edges 0/1, the reference allows 3/2 (0/0)

These runs used the simulator with seed 1. The simulator needs a 1 ps precision for the files without a
timescale, as the sign-off command gives them; without it the window's delay rounds to 0 and the sweep fails
on the unchanged RTL, saying that the extra edge was never taken.

Sign-off
--------

Each partition configuration ran ``--only lock,design,bench,coverage,mutants,gatesim`` with four jobs
(release 1.1 in ``build/so-chan``, the ECO in ``build/so-eco``, the grade in ``build/so-9600``), and each
top configuration ``--only design,bench``::

    SIGNOFF PARTIAL drumfish_chan (not signed off): 5 passed; not applicable: lock; ...
    SIGNOFF PARTIAL drumfish_chan_eco (not signed off): 5 passed; not applicable: lock; ...
    SIGNOFF PARTIAL drumfish_chan_9600 (not signed off): 5 passed; not applicable: lock; ...
    SIGNOFF PARTIAL drumfish_top (not signed off): 2 passed; ...
    SIGNOFF PARTIAL drumfish_top_eco (not signed off): 2 passed; ...
    SIGNOFF PARTIAL drumfish_top_9600 (not signed off): 1 passed; open: bench; ...

The grade top's bench is open on its timers run, the row already in ``signoff/pending``.

================================= ========================= =========================
figure                            release 1.3 clean run     window-sweep-1
================================= ========================= =========================
runs, partition (8533, ECO, 9600) 11, 12, 12                11, 12, 12
lines, release 1.1                1018 of 1026 (99.22%)     1041 of 1049 (99.24%)
branches, release 1.1             476 of 480 (99.17%)       482 of 486 (99.18%)
lines, ECO and grade              1038 of 1046 (99.24%)     1061 of 1069 (99.25%)
branches, ECO and grade           482 of 486 (99.18%)       488 of 492 (99.19%)
mutants, all three                26 of 30, 20 of 20        26 of 30, 20 of 20
bench time, 8533, ECO, 9600 (s)   5.7, 8.5, 7.8             5.1, 6.4, 7.9
================================= ========================= =========================

Survivors are unchanged: 4, 14, 15 and 27 in release 1.1 and the grade, 4, 6, 23 and 28 in the ECO. With the
model in place of the plain block the wrapper counts 23 more lines and 6 more branches, and none of them is
in the uncovered list. The mutant draw reads the RTL without the macro and runs flattened netlists, as gate
simulation does, so those runs print that the design has no window model and check the zero-delay outcome,
which the reference also allows. Every gate simulation run passes, the sweep included. Bench times are the
command's sum over all runs, on the final sources in runs of design and bench alone (``build/so-last-*``),
where the training run with the sweep took 1.4, 1.5 and 1.7 s. The clean run's figures come from its full
runs, with the other checks beside them.

The ECO patch applies at fuzz 0 on the new tree (``patch -p1 -F0 --dry-run``, hunks moved by 1 to 103
lines), and ``make eco-src`` and the grade's source step ran in each synthesis. The coverage, mutant and
gate simulation runs read the sources before the last edits, which changed only comments in the wrapper's
model and in the reference. Design and bench of the three partition configurations, the syntheses and both
must-fail runs were repeated on the final sources.

Not checked here: the lock check, which finds no lock folder beside a work tree (the four locked limits
files are the same as the lock's); the layouts were not rebuilt, and gate simulation read the partition
layouts of the release 1.3 clean run's build, whose synthesized netlists have the digests above; no ``make
signoff``.