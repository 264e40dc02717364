Runs
====

One row a run. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty,
hold at the fast corner, in ps. Area is the standard-cell area in um2 without macros.

====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================
run                    commit        level       stage     WNS   TNS   hold WNS  ovfl  DRC      area (cells)
====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================
chan-synth-depth8      eadc177       partition   synthesis +5    --    --        --    --       3,328 (20,710)
chan-synth-depth12     6376131       partition   synthesis +3    --    --        --    --       3,548 (21,816)
chan-place-1           54999d8       partition   placement +181  --    --        --    --       4,094 (23,962)
chan-place-2           e7c9221       partition   placement +178  --    --        --    --       4,094 (23,962)
chan-run1              5e716b7       partition   sign-off  +172  0     -18.4     0     0        4,557 (25,908)
chan-run2              636ba83       partition   sign-off  +47   0     +2.7      0     0        4,546 (26,001)
top-place-1            5d84493       top         placement -22   --    -7.8      --    --       2,200 (19,447)
top-place-2            fdd0b0e       top         placement -41   --    -7.7      --    --       2,155 (19,030)
top-route-1            f017256       top         route     -30   -30   -44.1     248   18       2,299 (18,308)
top-route-2            aaaa6f4       top         route     +6.6  0     +3.3      250   0        2,825 (24,611)
chan-run3              c110d89       partition   sign-off  +38.6 0     +5.3      0     0        4,549 (25,888)
top-route-3            c110d89       top         route     +7.2  0     +1.9      --    0        2,826 (24,294)
top-route-4            799998f       top         route     +18.8 0     +5.8      --    0        2,734 (23,340)
top-run1               799998f       top         sign-off  +18.1 0     +5.5      --    2,818    2,734 (23,347)
top-run2               0589d30       top         sign-off  +18.1 0     +5.5      --    2,818    2,734 (23,347)
====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================

Synthesis slack is the synthesis tool's estimate of the layout, not a timed layout.

Partial and own runs without a row: chan-trial (the sign-off command's layout and timing checks on the
partition's first build of the second review's RTL, which failed only in crossings, see
``chan-signoff-3.rst``), top-mut and top-xing (the top's function checks and mutants, and its crossings
alone, while fixing them, see ``top-signoff-1.rst``), flat-1 (flat timing of both levels, see
``flat-timing-1.rst``), and handoff-1 and handoff-2 (the hand-off views of both levels read back against each
level's own timing, on the flow's and on the sign-off command's extraction, see ``handoff-views-1.rst``).

Records: ``chan-synth-fifo-depth.rst``, ``chan-place-first.rst``, ``top-place-first.rst``, ``chan-signoff-1.rst``, ``chan-signoff-2.rst``, ``top-route-first.rst``, ``top-route-second.rst``, ``chan-signoff-3.rst``, ``top-route-third.rst``, ``top-signoff-1.rst`` (top-run1 and top-run2), ``flat-timing-1.rst`` (flat-1 on top-run1 and chan-run3), ``handoff-views-1.rst`` (handoff-1 and handoff-2).

Placement slack is with ideal clocks. The hold column is the worst of both modes. The top's area is its own cells, without the partitions.
