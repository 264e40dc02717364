Speed grade 9600: trial, fit and closure (grade-trial-1 to flat-9600-2)
=======================================================================

The grade's sources (release 1.2's, patched into ``build/9600/src``) were synthesized and laid out at
0.8333 ns from commit 9f34a5e (run grade-trial-1) with release 1.1's flow settings. Synthesis gave 22,965
cells, 7,863 of them registers, missing its own estimate by 41 ps, and the placed partition started at 53.7%
of its core. Both levels routed without a failing path group in the flow's own timing: the partition at
+3.5 ps, the top at +4.7 ps, with the broadcast bus into the partition the worst group of the partition and
the ``dfi_*`` inputs into the partitions the worst of the top (``scripts/path_groups.tcl``)::

    bus in bc_*        5.9   21.1  bc_write -> u_regs.u_request.q[44]$_DFF_P_/D
    dfi in            29.1   20.5  dfi_phymstr_ack -> u_train.u_cmd.wr_count[1]$_SDFFE_PP0P_/D
    dfi in (top)       5.9   68.0  ch4_dfi_rddata_en -> u_chan4/dfi_rddata_en

The equivalence checker proved that layout's routed partition netlist equal to the grade's patched RTL in 10 s (run grade-equiv-1), so the grade's own proof takes the routed netlist. The partition's first sign-off run on that layout (chan-9600-1) read +6.2 ps of setup at ``bc_write`` and
failed ``power`` and ``ir`` only because its configuration named the workload run without the grade's
period. The top's bus report at the trial gave broadcast arrivals of at most 550 ps and collect returns of
at most 567 ps, so the broadcast budget moved from 620 to 580 ps (plan, Budgets).

Stage margins
-------------

With the 580 ps budget the partition was built four times, each judged by the sign-off command's ``slack``
check alone (grade-fit-1 to grade-fit-4), and once more after the crossing bound changed (grade-fit-5):

============ ==================== ======================= ========= ========= ============
run          margins (ps)         stage WNS (ps)          signed    hold, FF  check
             place, tree, GR      place, tree, GR         off (ps)  (ps)
============ ==================== ======================= ========= ========= ============
grade-fit-1  51, -5, 6            34.0, 12.3, 0.3         +5.8      +4.9      fit
grade-fit-2  43, 22, 10           34.0, 3.9, 17.3         +20.1     +5.3      tree outside
grade-fit-3  29, -1, 12           34.0, 12.3, 1.1         +5.3      +4.9      slack lost
grade-fit-4  29, 13, 12           34.0, 6.5, 19.8         +21.7     +4.6      in window
grade-fit-5  35, 13, 12           35.6, 14.7, 19.5        +20.3     +5.2      in window
============ ==================== ======================= ========= ========= ============

The tree's margin is also the aim of the tree's repair: at -1 ps the tree repaired too little and global
route's repair did not recover it. The placement margin moves no cell. At the top, release 1.1's placement
and tree margins lie in the window at the grade, and only global route's, which does not repair, was
fitted again (-28 ps). The top's check on the grade-fit-5 layouts passes (placement -4.1, tree -15.4 and
global route -3.2 ps with margin, within -21.2 to +8.8 ps).

Power grid
----------

On the 8533 grid the grade's top failed its static drop (run top-9600-ir-1)::

    fail drop/VSS: 1.654 % (at most 1.5), 11.6 mV at u_chan2 (501.471, 27.73)

The worked calculation (plan, Power and IR drop) put the largest term on M9 from the bumps, so the grade
doubles the M9 straps under each bump column (``TOP_M9_OFFSETS``) and feeds each at its bump
(``signoff/drumfish_top.bumps_9600.toml``, written by ``scripts/bump_sources.py``, whose 8533 list equals the
committed one point for point). The drop then read 1.27% on VDD and 1.44% on VSS (run top-9600-ir-2).
Six straps a column were tried on a scratch build and stopped the placement's supply check, because the
outer strap of the last VDD column lies beyond the M8 straps' east end.

============= =========== ======== ======== ========
run           M9 a column power    VDD drop VSS drop
============= =========== ======== ======== ========
top-9600-ir-1 two straps  189.1 mW 1.46%    1.654%
top-9600-ir-2 four straps 189.0 mW 1.27%    1.44%
============= =========== ======== ======== ========

Sign-off runs before the clean run
----------------------------------

The partition signed off on commit 7c1f133's layout (chan-9600-2: SIGNOFF PASS, +21.7 ps, hold +4.6 ps,
22.7 mW, 0.35%). The top's run on commit f0a1693 (top-9600-1) read +15.4 ps and hold +2.9 ps, and
failed ``drc`` on the 2,666 M4.W.3 markers of the ``tool:`` row and, on its timers run, ``bench``,
``gatesim``, ``coverage`` and ``mutants``::

    fail run/test=timers,seed=1,period_ns=0.8333: BENCH FAIL 2 errors, after: ERROR 7547.489 ns [timers]
    bench: the drift intervals do not end once while the sequencer is busy and not again before the timers are off

Both errors are the bench's checks of its own scenario. A copy of the bench with one display line, run in
the simulator at both periods, shows why (not committed)::

    0.9375 ns: written=7694 settled=7758 seq_end=8311 ... need seq_end>=8308
    0.8333 ns: written=8234 settled=8306 seq_end=8845 ... need seq_end>=8856

APB stays at 100 MHz, so the write that starts the drift timers takes 72 ``phy_clk`` cycles at 1200 MHz
against 64, and the sequencer command no longer outlasts every drift interval. The bench is locked, so the
run stays in and its rows stand in ``signoff/pending``.

Flat timing of chan-9600-2 with top-9600-1 (run flat-9600-1) failed its crossing lag at SS, 31.3 ps
against the 20 ps allowance, in the functional cases, with setup +20.5 ps and hold +1.8 ps. The grade's
crossing bound now allows 40 ps of lag (plan, Clock), and the partition built with it (grade-fit-5, with the
top built again on its views) passes flat timing in every case (run flat-9600-2): ``phy_clk`` mean arrival
531.0, 430.5 and 375.7 ps, latest 552.7 ps and skew 35.6 ps at SS, crossing lag -13.3 ps, setup +23.5 ps
and hold +1.2 ps. The latency rows of the integration notes for the grade come from it.

Not run here
------------

Every figure above comes from a scratch build or from a run at an earlier commit. The grade's own checks,
its stage-margin and RC-correlation checks and the sign-off runs of record are those of the clean run
(record signoff-clean-3). The release's top DRC row was tried again with the sign-off command's ``drc``
check alone on a build of release 1.2's commit (run drc-retry-1): 2,666 markers, as before, in 33.5 minutes.
