Hold across the partitions' pins, view against flat timing (view-flat-1)
========================================================================

Release 1.6's clean run (signoff-clean-6) missed hold at FF in flat timing by 0.07 ps on release 1.1
(flat-7) and 0.08 ps on release 1.2 (flat-eco-5), from ``scan_in[9]`` through the top's scan input
buffer into the first flop of partition 2's lane 1 chain. The top's own sign-off read the same path
at +3.5 ps, because it times each partition from its Liberty view, and the top's hold repair had
aimed every check at zero.

Measurement
-----------

``scripts/view_flat_hold.tcl`` timed the clean run's tops at FF in the functional mode twice, once
with the partition's fast view and once flat with the partition's netlist and SPEF in all eight
instances, each on the sign-off command's extraction, and listed every path within 40 ps.
``scripts/view_flat_hold.py`` paired the two readings (flat less view, in ps)::

    TECH_TCL=build/tech/tech.tcl VF_CORNER=fast VF_KIND=view VF_VIEW=build/chan/views/drumfish_chan_fast.lib \
      VF_TOP_NETLIST=build/signoff/drumfish_top/layout/final.v VF_TOP_SPEF=build/signoff/drumfish_top/parasitics/FF.spef \
      VF_SDC=constraints/top_func.sdc VF_OUT=view.tsv sta -no_init -exit scripts/view_flat_hold.tcl
    (the same with VF_KIND=flat, VF_CHAN_NETLIST and VF_CHAN_SPEF of build/signoff/drumfish_chan, VF_OUT=flat.tsv)
    python3 scripts/view_flat_hold.py view.tsv flat.tsv

=========================== ========== ===================== ===================== ==================
paths                       paths      8533 (top-run8)       grade (top-9600-5)    worst flat (8533)
=========================== ========== ===================== ===================== ==================
port to ``rx*`` input       1,168      -3.20 to +2.76        -0.91 to +2.50        +5.11
port to ``scan_in``         20 and 16  -4.22 to +4.65        -4.64 to -1.53        -0.07
port to ``dfi_*`` input     1,061, 110 +0.68 to +10.07       +7.38 to +13.74       +28.64
partition to hub register   6 and 4    -1.96 to -1.51        -1.77 to -1.63        +17.28
=========================== ========== ===================== ===================== ==================

The view reads the lane inputs, which the lane clocks capture, up to 4.6 ps more hopefully than
flat timing, and the paths from a partition into the hub's registers about 2 ps more hopefully. It
reads the ``dfi_*`` inputs more gloomily. No path from a partition to a top output port lay within
40 ps in either reading.

Mend
----

The top's hold repairs, after the tree and on the extracted wires after detailed routing, now aim
the checks at the 16 lane clock pins and at the clock pins of the 136 hub registers that a partition
output reaches 5 ps (``TOP_HOLD_PARTITION_MARGIN``) above the constraints. The flow sets the
constraints' hold uncertainty plus the margin on those pins, which replaces the clock's own for the
checks that they clock, and leaves setup as it was. The ``phy_clk`` pins of the partitions keep no
margin.

Two other forms were tried on the grade's top first:

================================================ ================================================
form                                             grade top, flow's own final report (slow)
================================================ ================================================
before (top-9600-5)                              +4.6 ps setup
margin on every partition clock pin, both stages -3.9 ps: the tree's repair, on placement
                                                 estimates, resized the ``dfi_*`` port buffers into
                                                 delay cells (``input1382``: BUFx6f to HB1xp67)
margin at the routed repair alone                -2.4 ps, with the routed repair short of its target
lane pins and hub registers, both stages         +4.9 ps
================================================ ================================================

Results
-------

Development build of commit 88b908b, on the clean run's partitions (chan-run9, chan-eco-6,
chan-9600-6), with the top's timing checks of the sign-off command (``--only timing``):

=============================== ================= ================= =================
figure                          release 1.1       release 1.2       9600 grade
=============================== ================= ================= =================
top sign-off setup / hold       +53.8 / +3.5 ps   (release 1.1's    +8.0 / +5.7 ps
before (top-run8, top-9600-5)                     top)
top timing after (top-dev-13,   +55.8 / +5.5 ps   (release 1.1's    +9.6 / +5.6 ps
top-9600-dev-13)                                  top)
flat hold at FF before          -0.07 ps          -0.08 ps          +5.4 ps
flat hold at FF after           +2.3 ps           +2.3 ps           +5.4 ps
(flat-dev-3, flat-eco-dev-3,
flat-9600-dev-3)
flat setup at SS after          +59.5 ps          +12.5 ps          +12.6 ps
hold buffers of the tree's      4,990 to 5,215    as release 1.1    5,584 to 5,721
repair
=============================== ================= ================= =================

Every case of flat timing passed, and the ``phy_clk`` latency check passed on all three. The lane 1
chains' first scan inputs remain the worst flat hold ends of releases 1.1 and 1.2, now at +2.3 to
+3.3 ps. The clean run at the commit that the README names gives the sign-off figures.

Not done here: no other corner than FF was compared, and paths that read over 40 ps in either
reading were not paired.
