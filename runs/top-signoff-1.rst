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

Second whole run
----------------

Run top-run2 at commit 0589d30: the top rebuilt from the flow of commit 20385ca, once the false path had come
out (its figures equal top-route-4's), with the fixes above and a crossing entry for ``phy_rst_n`` into the
partitions, whose own synchronizers release it. ``--record`` wrote its figures to ``runs/signoff.csv``.

::

    SIGNOFF FAIL drumfish_top (not signed off): 26 passed; failed: ir; open: drc; not applicable: frozen,
    antenna, rebuilt, goals, faults, record

==================================== ============== ==============
figure                               top-run1       top-run2
==================================== ============== ==============
setup WNS, SS (ps)                   +18.1          +18.1
hold WNS, FF (ps)                    +5.5           +5.5
mutants, all / control               24/30, --      29/30, 18/20
coverage, lines / branches           pass           95.3 / 90.6%
power on the workload (mW)           not run        263.1 (all eight partitions)
static IR drop                       not run        4.49% VDD, 4.80% VSS (limit 1.5%)
DRC, judged markers                  2,818          2,818 (pending, tool)
levels                               fail (row)     pass, on chan-run3's GDS
==================================== ============== ==============

The IR drop is the one miss that is not the command's. Its worst nodes lie at the centre of a partition's M6
supply strap (31.4 mV at u_chan6, 1327.89 um, 28.11 um). The command's current report shows each such node
feeding about 5 mA into the strap's two halves, a ninth of the partition's 46 mA: the analysis draws a
hardened block's current at one point of each supply pin shape, so the current runs sideways along the
0.288 um strap to the top's M7 vias, while the partition's cells draw it all along the strap through their
M5 straps every 2.16 um. Diagnostic copies of the command's own analysis script, each with one layer's
resistance set near zero, read 3.52% with M8 ideal, 3.79% with M7, 4.18% with V6 and 0.70% with M6, which
places the drop in the strap. No analysis of the project's own that spreads the partition's current has
been run, so the item stays open in the pending list; the top's own cells reach 1.3%. The DRC markers are the nested
SRAM pins described above, and ``make check-nested-pins`` finds all 2,818 on SRAM power pins inside the
partitions.
