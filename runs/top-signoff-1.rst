Top sign-off, first whole run
=============================

Run top-run1: the whole sign-off command on the top of run top-route-4 (commit 799998f), with the partition
of chan-run3 as its hardened block, and ``--record``. It is the first run of every check on the top.

::

    SIGNOFF FAIL drumfish_top (not signed off): 14 passed; failed: mutants, gatesim, equiv, rtl, antenna,
    lvs, corners, parasitics, exceptions, levels, record; open: structure, crossings, power, ir, drc

Most failures were rows of the pending list that no longer fail: gatesim, equiv, rtl, antenna (the kit has
no antenna rules), lvs, corners, parasitics, levels and record all passed under their rows. The real misses,
each with its cause and the fix that followed:

======================= ========================================================= =====================================================
check                   report                                                    fix
======================= ========================================================= =====================================================
drc                     2,818 markers of M4.W.3 (M4 width an even multiple of     the power grid's M2-to-M7 stacks over the partitions
                        its least width), each a 0.216 x 0.096 um M4 pad of a     take one row of cuts (``-max_rows 1``), so each M4
                        two-cut via4_5 in the stacks from the rails to M7         pad is 32 nm tall
mutants                 24 of 30 caught (26 needed)                               timer periods checked exactly on every channel, and the
                                                                                  late-acknowledge bench counted as an extra bench: 29/30
exceptions              the false path from presetn to apb_pready and             removed; timing analysis does not trace the reset
                        apb_pslverr matches no path                               synchronizer's clear into those outputs
crossings               146 unlisted: the answer's error bit beside the read      the error bit joins the held answer's entry, and the
                        data, and the partition's constant outputs                partition's constant outputs get a static entry
structure               apb_paddr[1:0] and apb_penable unread                     allowed, with the specification's reason
power, ir               the workload named ``test=workload`` matched no run       the run's full name, ``test=workload,seed=1``
======================= ========================================================= =====================================================

Figures of this run, for the record: setup +18.1 ps (SS), hold +5.5 ps (FF), DRC markers 2,818 in one
judged rule with the deck run on 296 of 1,476 windows, LVS pass, bench 31 of 31, coverage pass. The DRC took
48 minutes of the 51-minute run.
