Top first route
===============

Run top-route-1: the top from placement through detailed routing and GDS on the flow of commit f017256, with
the partition's Liberty views from its placed database. Those views carry no clock tree, so the flow used
models with the partition's tree assumed at 250 ps (slow) and 150 ps (fast); every clock and port figure
below rests on that assumption and is an estimate.

The bus now runs on M6 and M7 in the band with about 1,680 repeaters roughly 100 um apart in the channels and
the north strip, and a balanced trunk feeds each partition and, through a copy of one trunk path, the hub.

===================== ============ =========== ======== ========== =========================
stage                 setup WNS    hold (FF)   ovfl     DRC        bc / cl worst (budget)
===================== ============ =========== ======== ========== =========================
placement             +140.9       -8.2        --       --         449 / 473 (470 / 480)
clock tree            +25.9        +3.8        --       --         473 / 432
global route          -47.6        +4.1        248      --         541 / 496
detailed route        -29.9        -44.1       --       18         578 / 486
===================== ============ =========== ======== ========== =========================

The most M6 bus nets at any column over a partition at global route were 73, 96, 104, 114, 113, 103, 101 and
62 from u_chan0 to u_chan7, at most 40% of the 287 usable tracks (review finding DR-4).

Extracted M6 runs at about 0.5 ps/um, so 710 um of bus cannot reach the farthest partition within the
470 ps first budgeted; the partition's bus budgets were raised to 620 and 630 ps from this measurement
(commit 636ba83), and the partition signed off with them (chan-run2). Open: hold after extraction (the hub
ended 12 ps later than the partitions), 18 DRC markers of M6 spacing at the channel straps, insertion of
616 ps against 595, the trunk in SLVT against the plan's LVT, and the rx inputs' hold between the levels.
No sign-off run was made on this layout.
