Runs
====

One row a run. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty,
hold at the fast corner, in ps. Area is the standard-cell area in um2 without macros.

====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================
run                    commit        level       stage     WNS   TNS   hold WNS  ovfl  DRC      area (cells)
====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================
chan-synth-depth8      eadc177       partition   synthesis +5    --    --        --    --       3,328 (20,710)
chan-synth-depth12     6376131       partition   synthesis +3    --    --        --    --       3,548 (21,816)
====================== ============= =========== ========= ===== ===== ========= ===== ======== =========================

Synthesis slack is the synthesis tool's estimate of the layout, not a timed layout.

Records: ``chan-synth-fifo-depth.rst``.
