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
top-route-3            c110d89       top         route     +7.2  0     +1.9      n.r.  0        2,826 (24,294)
top-route-4            799998f       top         route     +18.8 0     +5.8      209   0        2,734 (23,340)
top-run1               799998f       top         sign-off  +18.1 0     +5.5      209   2,818    2,734 (23,347)
top-run2               0589d30       top         sign-off  +18.1 0     +5.5      209   2,818    2,734 (23,347)
chan-rc1               15aba03       partition   timing    +38.6 0     +5.3      --    --       --
chan-rc2               edec31d+      partition   timing    +48.5 0     +4.9      --    --       --
chan-rc3               edec31d       partition   timing    +61.9 0     +3.9      --    --       --
top-grid-0             15aba03       top         route     +18.8 0     +5.8      209   0        2,734 (23,340)
top-grid-1             7af38a7+      top         route     +11.5 0     +3.1      179   0        2,801 (24,217)
top-grid-2             7af38a7       top         route     +16.1 0     +5.6      234   0        2,829 (24,383)
chan-rc4               c28ec2b       partition   timing    +55.2 0     +5.3      --    --       --
top-grid-3             c28ec2b       top         timing    +23.8 0     +2.9      207   --       2,801 (23,885)
chan-rc5               e0dd32d       partition   timing    +47.9 0     +5.2      --    --       --
chan-run4              f547ebf       partition   sign-off  +47.9 0     +5.2      --    0        4,573 (26,291)
top-run3               f547ebf       top         sign-off  +10.0 0     +4.1      164   2,818    2,779 (23,997)
chan-rel1              e950ae9       partition   release   +47.9 0     +5.2      --    0        4,573 (26,291)
top-rel1               be0c272       top         release   +10.0 0     +4.1      164   2,818    2,779 (23,997)
chan-pwr-1             f283452+      partition   power     --    --    --        --    --       --
top-pwr-1              f283452+      top         power     --    --    --        --    --       --
chan-rc6               f283452+      partition   timing    +29.2 0     +5.1      --    --       --
top-grt-0              f283452       top         gl. route -18.7 -38.4 -22.6     164   --       --
top-grt-1              f283452+      top         gl. route -12.2 -30.8 -24.2     3,456 --       --
top-grt-2              f283452+      top         gl. route +2.0  0     -13.9     375   --       --
top-grt-3              f283452+      top         gl. route -17.6 -115  -7.0      302   --       --
top-grt-4              f283452+      top         gl. route -17.3 -167  -10.3     159   --       --
top-grt-5              f283452+      top         gl. route +7.6  0     -17.7     24    --       --
top-grt-6              f283452+      top         gl. route +7.6  0     -17.7     24    --       --
top-grt-7              f283452+      top         gl. route +4.8  0     -21.7     11    --       --
top-grt-8              f283452+      top         gl. route +25.7 0     -21.5     3     --       --
top-grt-9              e3d4078+      top         gl. route +18.6 0     -7.6      5     --       --
top-grt-10             e3d4078       top         gl. route +35.0 0     -10.1     1     --       --
top-fit-0a             f283452+      top         timing    +10.1 0     +4.5      3     --       --
top-fit-0b             f283452+      top         timing    +9.6  0     +3.9      1     --       --
chan-fit-1             e3d4078       partition   timing    +26.9 0     +5.0      --    --       --
top-fit-1              e3d4078       top         timing    +34.0 0     +3.4      1     --       --
chan-fit-2             c3f8e6f       partition   timing    +29.1 0     +4.9      --    --       --
top-fit-2              c3f8e6f       top         timing    +32.3 0     +3.3      5     --       --
chan-run5              c3f8e6f       partition   sign-off  +29.1 0     +4.9      --    0        4,575 (26,331)
top-run4               c3f8e6f       top         sign-off  +32.3 0     +3.3      5     2,666    2,753 (23,361)
chan-rel2-first        c3f8e6f       partition   release   +29.1 0     +4.9      --    0        4,575 (26,331)
chan-rel2              2ba4e16       partition   release   +29.1 0     +4.9      --    0        4,575 (26,331)
top-rel2               2ba4e16       top         release   +32.3 0     +3.3      5     2,666    2,753 (23,361)
eco-dev-1              9bf2f2f+      partition   route     --    --    --        10048 16,216   -- (ECO, packed cells)
eco-dev-2              9bf2f2f+      partition   timing    +31.4 0     +3.0      893   0        4,823 (ECO, skew 96 ps)
eco-dev-3              9bf2f2f+      partition   timing    +25.5 0     +4.4      719   0        -- (ECO, skew 38 ps)
eco-dev-4              9bf2f2f+      partition   equiv     --    --    --        --    --       -- (ECO, not equal)
chan-eco-1             a5e58cf+      partition   sign-off  +10.7 0     +4.9      0     0        4,842 (27,992)
chan-eco-2             c295f8d       partition   sign-off  +10.7 0     +4.9      0     0        4,842 (27,992)
top-eco-1              45d3e47+      top         sign-off  --    --    --        --    n.r.     -- (stopped, LVS fail)
top-eco-2              c295f8d       top         sign-off  +25.2 0     +3.3      --    2,666    2,753 (23,361)
r12-ref                ac3af34       both        builds    --    --    --        --    --       -- (release 1.1 and 1.2 layouts)
drc-retry-1            ac3af34       top         DRC only  --    --    --        --    2,666    -- (release 1.1 top)
grade-trial-1          9f34a5e       partition   placement +4.2  --    --        --    --       -- (25,193)
grade-trial-1          9f34a5e       partition   route     +3.5  0     +4.8      --    0        -- (flow timing)
grade-trial-1          9f34a5e       top         route     +4.7  0     +2.9      4     --       2,776 (23,378)
chan-9600-1            9f34a5e       partition   sign-off  +6.2  0     +5.0      --    0        4,862 (27,690)
grade-equiv-1          9f34a5e       partition   equiv     --    --    --        --    --       -- (routed, equal, 10 s)
grade-fit-1            0e15b10+      partition   slack     +5.8  --    +4.9      --    --       -- (fit)
grade-fit-2            0e15b10+      partition   slack     +20.1 --    +5.3      --    --       -- (fit)
grade-fit-3            0e15b10+      partition   slack     +5.3  --    +4.9      --    --       -- (fit)
grade-fit-4            0e15b10       partition   slack     +21.7 --    +4.6      --    --       -- (fit)
chan-9600-2            7c1f133       partition   sign-off  +21.7 0     +4.6      --    0        4,864
top-9600-ir-1          7c1f133       top         power, IR --    --    --        --    --       -- (VSS 1.654%)
top-9600-ir-2          46d3288       top         power, IR --    --    --        --    --       -- (VSS 1.44%)
grid-six-1             46d3288+      top         placement --    --    --        --    --       -- (six M9 straps, stopped)
top-9600-1             f0a1693       top         sign-off  +15.4 0     +2.9      --    2,666    2,820
flat-9600-1            f0a1693       both        flat      +20.5 --    +1.8      --    --       -- (lag 31.3, fail)
grade-fit-5            015d0b9       partition   slack     +20.3 --    +5.2      --    --       -- (fit check)
grade-fit-5            015d0b9       top         slack     +8.8  --    +1.2      --    --       -- (fit check)
flat-9600-2            015d0b9       both        flat      +23.5 --    +1.2      --    --       -- (every case)
chan-run6              e30b827       partition   sign-off  +29.1 0     +4.9      0     0        4,575 (26,331)
top-run5               e30b827       top         sign-off  +32.3 0     +3.3      5     2,666    2,753 (23,361)
flat-4                 e30b827       both        flat      +33.4 --    +4.7      --    --       -- (every case)
chan-eco-3             e30b827       partition   sign-off  +10.7 0     +4.9      0     0        4,842 (27,992)
top-eco-3              e30b827       top         sign-off  +25.2 0     +3.3      --    2,666    2,753 (23,361)
flat-eco-2             e30b827       both        flat      +21.3 --    +4.7      --    --       -- (every case)
chan-9600-3            e30b827       partition   sign-off  +20.3 0     +5.2      0     0        4,856 (27,805)
top-9600-2             e30b827       top         sign-off  +8.8  0     +1.2      3     2,666    2,782 (23,671)
flat-9600-3            e30b827       both        flat      +23.5 --    +1.2      --    --       -- (every case)
chan-9600-rel1         e30b827       partition   release   +20.3 0     +5.2      0     0        4,856 (27,805)
top-9600-rel1          e30b827       top         release   +8.8  0     +1.2      3     2,666    2,782 (23,671)
handoff-5              e30b827       both        hand-off  --    --    --        --    --       -- (grade set fails by 0.1 ps)
stamps-1               741bad4+      all         builds    --    --    --        --    --       -- (same layouts)
verify-1               86049b5       top         builds    --    --    --        --    --       -- (same layouts)
handoff-6              7c802d5+      both        hand-off  --    --    --        --    --       -- (every set passes)
timers-1               7c802d5+      top         function  --    --    --        --    --       -- (margins 23 cycles+)
window-sweep-1         7c802d5+      partition   function  --    --    --        --    --       -- (sweep passes)
top-grid-9600-0        7c802d5+      top         power, IR --    --    --        --    --       -- (VSS 1.48%)
top-grid-9600-1        7c802d5+      top         power, IR --    --    --        --    --       -- (A, VSS 1.40%)
top-grid-9600-2        7c802d5+      top         power, IR --    --    --        --    --       -- (B, VDD 8.98%)
top-grid-9600-3        7c802d5+      top         power, IR --    --    --        --    --       -- (C, VSS 1.31%)
top-grid-9600-4        7c802d5+      top         timing    +3.3  0     +4.1      4     --       -- (C)
top-grid-9600-5        7c802d5+      top         drc       --    --    --        --    2,818    -- (C, tool row only)
chan-run7              9b5924f       partition   sign-off  +29.1 0     +4.9      0     0        4,575 (26,331)
top-run6               9b5924f       top         sign-off  +32.3 0     +3.3      5     2,666    2,753 (23,361)
flat-5                 9b5924f       both        flat      +33.4 --    +4.7      --    --       -- (every case)
chan-eco-4             9b5924f       partition   sign-off  +10.7 0     +4.9      0     0        4,842 (27,992)
top-eco-4              9b5924f       top         sign-off  +25.2 0     +3.3      --    2,666    2,753 (23,361)
flat-eco-3             9b5924f       both        flat      +21.3 --    +4.7      --    --       -- (every case)
chan-9600-4            9b5924f       partition   sign-off  +20.3 0     +5.2      0     0        4,856 (27,805)
top-9600-3             9b5924f       top         sign-off  +3.3  0     +4.1      4     2,818    2,789 (23,784)
flat-9600-4            9b5924f       both        flat      +17.1 --    +4.1      --    --       -- (every case)
chan-9600-rel2         9b5924f       partition   release   +20.3 0     +5.2      0     0        4,856 (27,805)
top-9600-rel2          9b5924f       top         release   +3.3  0     +4.1      4     2,818    2,789 (23,784)
handoff-7              ba9be25       both        hand-off  --    --    --        --    --       -- (every set passes)
port-trial-1           ef82fde       both        trial     +17.3 --    +1.4      4     --       -- (grade top, worst layout)
chan-run8              b94310b       partition   sign-off  +39.5 0     +5.5      0     0        4,565 (21,885 synth)
top-run7               b94310b       top         sign-off  +46.9 0     +3.8      1     2,666    2,826 (5,091 synth)
flat-6                 b94310b       both        flat      +44.0 --    +4.0      --    --       -- (every case)
chan-eco-5             b94310b       partition   sign-off  +14.1 0     +5.5      0     0        4,840 (23,094 synth)
top-eco-5              b94310b       top         sign-off  +13.9 0     +3.8      1     2,666    2,826 (failed ir, electrical)
flat-eco-4             b94310b       both        flat      +6.7  --    +4.0      --    --       -- (every case)
chan-9600-5            b94310b       partition   sign-off  +26.8 0     +4.8      0     0        4,838 (23,147 synth)
top-9600-4             b94310b       top         sign-off  +21.2 0     +4.0      4     2,818    2,755 (5,096 synth)
flat-9600-5            b94310b       both        flat      +21.2 --    +2.6      --    --       -- (every case)
handoff-8              b94310b       both        hand-off  --    --    --        --    --       -- (every set passes)
chan-dev-9             199f7ab+      partition   timing    +37.4 0     +5.3      0     --       -- (mended RTL, margins pass)
grade-fit-6            199f7ab+      both        timing    +2.9  0     +5.4      --    --       -- (top +8.0, +5.7 ps)
top-dev-8              199f7ab+      top         IR, slew  +53.8 0     +4.4      --    --       -- (VSS 0.974%, HB1 at scan_in[1])
top-dev-9              199f7ab+      top         timing    +53.8 0     +4.4      --    --       -- (BUFx4 at every scan input)
eco-dev-5              199f7ab+      partition   route     --    --    --        --    722      -- (density 0.62)
eco-dev-6              199f7ab+      partition   timing    +27.7 0     +1.0      --    0        -- (2,118 cells added)
eco-dev-7              199f7ab+      partition   timing    +30.2 0     +5.3      --    0        -- (2,006 cells added)
top-eco-dev-6          199f7ab+      top         timing    +21.5 0     +3.6      --    --       -- (electrical passes)
chan-run9              90028a4       partition   sign-off  +37.4 0     +5.3      0     0        4,556 (21,928 synth)
top-run8               90028a4       top         sign-off  +53.8 0     +3.5      3     2,950    2,731 (5,099 synth)
flat-7                 90028a4       both        flat      +58.0 --    -0.1      --    --       -- (hold at FF fails)
chan-eco-6             90028a4       partition   sign-off  +30.2 0     +5.3      0     0        4,827 (23,044 synth)
top-eco-6              90028a4       top         sign-off  +21.5 0     +3.6      3     2,950    2,731 (5,099 synth)
flat-eco-5             90028a4       both        flat      +12.2 --    -0.1      --    --       -- (hold at FF fails)
chan-9600-6            90028a4       partition   sign-off  +2.9  0     +5.4      0     0        4,859 (23,095 synth)
top-9600-5             90028a4       top         sign-off  +8.0  0     +5.7      1     2,666    2,809 (5,095 synth)
flat-9600-6            90028a4       both        flat      +14.5 --    +5.4      --    --       -- (every case)
handoff-9              90028a4       both        hand-off  --    --    --        --    --       -- (every set passes)
top-dev-10             90028a4+      top         timing    +53.5 0     +4.6      --    --       -- (scan hold margin 5 ps)
flat-dev-1             90028a4+      both        flat      +57.3 --    +2.3      --    --       -- (fast and slow func)
top-dev-13             88b908b       top         timing    +55.8 0     +5.5      --    --       -- (hold margin 5 ps, lane pins, hub)
top-9600-dev-13        88b908b       top         timing    +9.6  0     +5.6      --    --       -- (hold margin 5 ps, lane pins, hub)
flat-dev-3             88b908b       both        flat      +59.5 --    +2.3      --    --       -- (every case)
flat-eco-dev-3         88b908b       both        flat      +12.5 --    +2.3      --    --       -- (every case)
flat-9600-dev-3        88b908b       both        flat      +12.6 --    +5.4      --    --       -- (every case)
chan-run10             d34cad0       partition   sign-off  +37.4 0     +5.3      0     0        4,556 (21,928 synth)
top-run9               d34cad0       top         sign-off  +55.8 0     +5.5      2     2,950    2,751 (5,099 synth)
flat-8                 d34cad0       both        flat      +59.5 --    +2.3      --    --       -- (every case)
chan-eco-7             d34cad0       partition   sign-off  +30.2 0     +5.3      0     0        4,827 (23,044 synth)
top-eco-7              d34cad0       top         sign-off  +23.5 0     +5.5      2     2,950    2,751 (5,099 synth)
flat-eco-6             d34cad0       both        flat      +12.5 --    +2.3      --    --       -- (every case)
chan-9600-7            d34cad0       partition   sign-off  +2.9  0     +5.4      0     0        4,859 (23,095 synth)
top-9600-6             d34cad0       top         sign-off  +9.6  0     +5.6      3     2,666    2,826 (5,095 synth)
flat-9600-7            d34cad0       both        flat      +12.6 --    +5.4      --    --       -- (every case)
handoff-10             d34cad0       both        hand-off  --    --    --        --    --       -- (every set passes)
====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================

Synthesis slack is the synthesis tool's estimate of the layout, not a timed layout.

The overflow column is the top's global-route overflow after its last pass. It was not recorded for
top-route-3 (n.r.). The figure of top-route-4, top-run1 and top-run2 comes from the same layout built
again at commit 15aba03, whose flow, constraints and RTL equal those of commit 20385ca that built it.
"Timing" runs are the sign-off command's parasitics and slack checks alone on the built layout, and
"route" rows of the top-grid runs give the flow's final report. A commit with a "+" is that commit with
the trial change that the run's record describes, which was not committed as such.
The names top-dev-11, top-dev-12, top-9600-dev-11, top-9600-dev-12 and flat-dev-2 went to builds of
the earlier forms of the hold margin that ``view-flat-1.rst`` compares; their logs stood on a machine
since replaced, so only that record's figures remain and they have no rows.

The clean ``make signoff`` run at commit c3f8e6f built both levels from an empty ``build/`` and ran the sign-off command on each (chan-run5, top-run4) and every own check, flat timing among them (flat-3), and chan-rel2 and top-rel2 are the release runs on that build, from commit 2ba4e16, whose ``runs/signoff.csv`` holds that run's record. handoff-4 is ``make handoff`` and ``make check-handoff`` on that build. chan-rel2-first failed only ``record``, because commit c3f8e6f still held release 1.0's record (``signoff-clean-2.rst``). top-fit-0a and top-fit-0b are the top's slack check on the first two builds of the margin fit, before the flow's constraints left ``scan_en`` out and the trunk moved up, with the margins 30, 20 and -14 ps and then 47, 10 and 31 ps (``stage-margins-2.rst`` takes the fit from top-fit-1). "Power" runs are the sign-off command's power and IR checks alone, and "gl. route" rows give the top's flow report at global route, where the top does not repair. The clean ``make signoff`` run at commit f547ebf built both levels from an empty ``build/`` and ran the sign-off command on each (chan-run4, top-run3) and every own check, flat timing among them (flat-2). chan-rel1 and top-rel1 are the sign-off command's release runs on that build. Partial and own runs without a row: chan-trial (the sign-off command's layout and timing checks on the
partition's first build of the second review's RTL, which failed only in crossings, see
``chan-signoff-3.rst``), top-mut and top-xing (the top's function checks and mutants, and its crossings
alone, while fixing them, see ``top-signoff-1.rst``), flat-1 (flat timing of both levels, see
``flat-timing-1.rst``), and handoff-1 and handoff-2 (the hand-off views of both levels read back against each
level's own timing, on the flow's and on the sign-off command's extraction, see ``handoff-views-1.rst``), flat-eco-1 (flat timing of release 1.2, see ``eco-1.rst``), and handoff-eco-1 (release 1.2's hand-off set, with the sign-off parasitics of chan-eco-2 and top-eco-2).

Records: ``chan-synth-fifo-depth.rst``, ``chan-place-first.rst``, ``top-place-first.rst``, ``chan-signoff-1.rst``, ``chan-signoff-2.rst``, ``top-route-first.rst``, ``top-route-second.rst``, ``chan-signoff-3.rst``, ``top-route-third.rst``, ``top-signoff-1.rst`` (top-run1 and top-run2), ``flat-timing-1.rst`` (flat-1 on top-run1 and chan-run3), ``handoff-views-1.rst`` (handoff-1, handoff-2 and handoff-3), ``rc-fit-1.rst`` (chan-rc1 to chan-rc5), ``top-grid.rst`` (top-grid-0 to top-grid-2, and the grid of top-grid-3), ``signoff-clean-1.rst`` (chan-run4, top-run3, flat-2, chan-rel1, top-rel1), ``rc-correlation-1.rst`` and ``stage-margins-1.rst`` (the flow figures of chan-run4 and top-run3), ``power-count-1.rst`` (chan-pwr-1, top-pwr-1), ``top-overflow-1.rst`` (top-grt-0 to top-grt-10), ``rc-correlation-2.rst`` (chan-rc6), ``stage-margins-2.rst`` (chan-fit-1, top-fit-1, chan-fit-2, top-fit-2), ``signoff-clean-2.rst`` (chan-run5, top-run4, flat-3, chan-rel2, top-rel2), ``eco-1.rst`` (eco-dev-1 to eco-dev-4, chan-eco-1, chan-eco-2, top-eco-1, top-eco-2, flat-eco-1), ``grade-9600-1.rst`` (drc-retry-1, grade-trial-1, chan-9600-1, grade-fit-1 to grade-fit-5, chan-9600-2, top-9600-ir-1, top-9600-ir-2, top-9600-1, flat-9600-1, flat-9600-2), ``signoff-clean-3.rst`` (chan-run6, top-run5, flat-4, chan-eco-3, top-eco-3, flat-eco-2, chan-9600-3, top-9600-2, flat-9600-3, chan-9600-rel1, top-9600-rel1, handoff-5), ``stamps-content-1.rst`` (stamps-1), ``handoff-6.rst`` (handoff-6, with the thread-count routes), ``timers-1.rst`` (timers-1), ``window-sweep-1.rst`` (window-sweep-1), ``top-grid-9600.rst`` (top-grid-9600-0 to top-grid-9600-5), ``port-faults-1.rst`` (port-trial-1), ``signoff-clean-5.rst`` (chan-run8, top-run7, flat-6, chan-eco-5, top-eco-5, flat-eco-4, chan-9600-5, top-9600-4, flat-9600-5, handoff-8), ``drain-rebuild-1.rst`` (chan-dev-9 to top-eco-dev-6, grade-fit-6, top-dev-10, flat-dev-1), ``signoff-clean-6.rst`` (chan-run9 to handoff-9), ``view-flat-1.rst`` (top-dev-13, top-9600-dev-13, flat-dev-3, flat-eco-dev-3, flat-9600-dev-3), ``rc-correlation-3.rst`` (no run of its own: trials on chan-run9 and chan-9600-6), ``signoff-clean-7.rst`` (chan-run10 to handoff-10), ``signoff-clean-4.rst`` (chan-run7, top-run6, flat-5, chan-eco-4, top-eco-4, flat-eco-3, chan-9600-4, top-9600-3, flat-9600-4, and the grade's release runs and hand-off sets on that build). r12-ref built release 1.1's and 1.2's layouts at ac3af34 to compare the clean run's with (``signoff-clean-3.rst``); its top also served drc-retry-1. grid-six-1 tried six M9 straps a column on a scratch build and stopped at the placement's supply check (``grade-9600-1.rst``). verify-1 built release 1.1's and the grade's tops again on a copy of the clean run's build after the M9 strap offsets became one setting, to the same DEF, netlist, SPEF and GDS digest. Rows of the 9600 grade time it at 0.8333 ns. The grade-fit rows ran the sign-off command's slack check alone on scratch builds whose settings the commit named then took, flat-9600-1 read chan-9600-2 with top-9600-1, and the clean run's own checks are in its record.

Placement slack is with ideal clocks. The hold column is the worst of both modes. The top's area is its own cells, without the partitions.
