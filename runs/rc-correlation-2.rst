Short nets and the clock tree in the RC correlation (chan-rc6)
==============================================================

Run chan-rc6 is the sign-off command's parasitics and slack checks (``--only parasitics,slack``) on the
partition of the first build of release 1.1's flow, followed by ``make check-rc-chan`` on that extraction. That partition was
built from commit f283452 with an uncommitted change to ``flow/chan/cts.tcl`` and
``flow/chan/route_repair.tcl``, by which the setup repairs of the tree and global-route stages aim at those
stages' margins (final.def sha256 7bad7031). The same measurements were first made on the layout of
chan-run4, the partition of release 1.0. That layout gives
chan-run4's sign-off slack and its correlation endpoint by endpoint. The chan-rc6 partition is a different
layout and reads differently:

=========================== ================= =================
figure                      chan-run4         chan-rc6
                            (f547ebf)         (release 1.1)
=========================== ================= =================
setup WNS, func SS (ps)     +47.9             +29.2
hold WNS, func FF (ps)      +5.2              +5.1
largest difference (ps)     -31.6             +39.8
mean difference (ps)        -7.2              -4.5
endpoints over 20 ps        4                 41
=========================== ================= =================

.. code-block:: text

   RC CORRELATION FAIL: largest difference +39.8 ps (target 20 ps) at
   u_dly_regs.g_group[1].g_read.u_value.q[5]$_DFF_P_/D, estimated 174.5 against extracted 134.7;
   mean -4.5 ps; 41 of 200 endpoints over the target, 0 untimed

Records rc-fit-1 and rc-correlation-1 put what the layer figures leave in the global route's length of short
nets and in the estimated clock tree. Both were measured on both layouts, net by net and endpoint by
endpoint, before any change to the set-up. No set-up change came out of it, so no new layout was built.

Short nets
----------

The check estimates in OpenROAD, which routes on gcells of 15 track pitches (0.57 um here) and joins each pin
to the centre of its gcell. The estimate's length of each net was read by estimating once with every
routing layer at 1 fF/um, and its capacitance with the fitted figures. Against the drawn wires and the
extraction of chan-rc6:

=============== ======= ========== ============= ============== ===============
drawn length    nets    drawn (um) global route  capacitance    capacitance
                                   / drawn       estimated (fF) extracted (fF)
=============== ======= ========== ============= ============== ===============
under 1 um      8,432   4,013      2.54          1,467          700
1 to 2 um       3,960   5,720      1.57          1,299          894
2 to 5 um       5,441   18,030     1.31          3,394          2,849
5 to 20 um      6,290   59,242     1.13          9,755          9,620
20 to 100 um    2,392   103,760    1.09          18,333         18,432
over 100 um     116     16,893     1.00          3,010          2,843
=============== ======= ========== ============= ============== ===============

A net under 1 um carries 0.17 fF in the estimate against 0.08 fF extracted. The layout of chan-run4 gives the
same table within 1%. Each stage of the drift tracker's adder chain reads 0.1 to 0.2 fF high on the carry
output of a full adder, and mostly 1 to 2.5 ps slow, so that its data path reads 28 to 30 ps slow at
``u_train.u_update.moved[11]`` to ``[13]`` on both layouts.

Clock tree
----------

The tree's 690 nets route with the tree's non-default rule, twice the spacing of a signal wire on every layer.
They extract 0.146 fF per drawn micron, where signal nets of 40 to 100 um extract 0.183 fF (median). The
estimate prices a wire by its layer alone, and takes a non-default rule's width into its resistance but not
its spacing. ``set_wire_rc -clock`` is not read by the global-route estimate at all: with other clock figures
the estimate's SPEF came out the same byte for byte, in OpenROAD and in the router.

=============== ======= ========== ============== =============== ============== ===============
clock nets      nets    drawn (um) C estimated    C extracted     R estimated    R extracted
                                   (fF)           (fF)            (kohm)         (kohm)
=============== ======= ========== ============== =============== ============== ===============
under 5 um      252     632        139            97              68             51
5 to 20 um      134     1,392      256            212             89             85
20 to 100 um    299     12,794     2,110          1,871           634            645
over 100 um     5       844        140            115             22             21
all             690     15,661     2,646          2,295           814            802
=============== ======= ========== ============== =============== ============== ===============

Each of the 200 worst endpoints was timed again on both parasitic sets with the clock paths expanded. Its
difference was split into launch clock arrival, capture clock arrival, data path and setup time, each as
estimated less extracted, in ps. The slack difference is the capture clock's less the other three, plus a
change of the reconvergence credit of up to 2.4 ps. On chan-rc6:

======================================================== ======= ======== ========= ========= =======
endpoint                                                 slack   launch   capture   data      setup
======================================================== ======= ======== ========= ========= =======
``u_dly_regs.g_group[1].g_read.u_value.q[5]$_DFF_P_/D``  +44.3   +20.0    +19.3     -41.5     -2.5
``u_train.u_update.moved[12]$_DFF_P_/D``                 -30.0   +23.3    +21.5     +30.1     +0.3
``u_train.u_update.moved[11]$_DFF_P_/D``                 -28.7   +23.3    +21.5     +29.0     +0.1
``u_train.u_update.moved[13]$_DFF_P_/D``                 -28.1   +23.3    +21.5     +28.4     +0.0
``g_lane[0].u_wr_path.wck$_SDFF_PP0_/D``                 -26.0   +25.5    +18.5     +17.6     +1.5
all 200, mean                                            -4.5    +23.9    +19.7     +0.7      -0.1
======================================================== ======= ======== ========= ========= =======

The first row follows the extraction's worst path to ``q[5]``, on which the estimate has 179.0 ps. The
estimate's own worst path to that register runs through other gates (174.5 ps). The estimated clock arrives
14 to 26 ps late everywhere, and 4.2 ps later at the launching register than at the capturing one on average
(at most 11.3 ps). On the 14 endpoints beyond -20 ps the clock costs 6.2 ps on average and the data path
16.2 ps. The drift tracker's three lose less than 2 ps to the clock.

The delay-code read registers ``u_dly_regs.g_group[1]`` and ``[2]`` read 30 to 44 ps optimistic, and 27 of them
lie beyond the target. Neither cause is at work there. Their data path reads 41.5 ps fast because its nets
extract more than the layer figures give: the last net, 22.8 um from a NAND2 to the register, is estimated
at 4.1 fF and extracts 5.9 fF, and the net of 30 um from ``_30210_`` 6.4 against 6.7 fF. Coupling makes 74%
and 69% of their capacitance, against 52% for the median net of 15 to 40 um. On chan-run4's layout the
largest difference came from the opposite case, a 66 um net at ``u_dly_regs.g_group[6].g_read.u_value.q[4]``
with fewer neighbours (46% coupling against 58%), estimated at 14.0 fF and extracted at 9.3 fF. These read
paths were also where chan-rc2 missed by +48.8 ps.

What the set-up can change
--------------------------

The estimate that the check makes takes from the set-up only the layer and via figures, the routing layers
and their capacity, and a routed net's own rule. OpenROAD fixes the gcell at 15 track pitches and has no
command to change it, and the tracks are the kit's. Pins join their gcell on M1, whose capacitance is already
zero. The clock nets route on M4 to M6, which carry signal nets as well. Neither cause can therefore be given
figures of its own without moving every other net on the same layers, which is what the three earlier fits
did.

How far the two causes reach was measured by giving the estimate the extraction of the nets concerned. The
check's estimated session read the sign-off SPEF of those nets after ``estimate_parasitics``, and everything
else was left as estimated. Short nets are those under 2 um drawn:

========================= ============= ============= ============= ============= =========================
layout                    estimated     clock nets    short nets    both          both, worst endpoint
                                        extracted     extracted     extracted
========================= ============= ============= ============= ============= =========================
chan-run4                 -31.6 / -7.2  -28.8 / -3.5  -30.9 / -4.6  -24.9 / -0.9  ``g_group[6]...q[4]``
                          / 4           / 4           / 8           / 1
chan-rc6                  +39.8 / -4.5  +40.1 / -0.5  +41.2 / -1.6  +41.5 / +2.4  ``g_group[1]...q[5]``
                          / 41          / 30          / 28          / 27
========================= ============= ============= ============= ============= =========================

Each cell gives the largest difference (ps), the mean difference (ps) and the endpoints over 20 ps. By class
of path on chan-rc6, mean and worst difference (ps) and endpoints over 20 ps, grouped as in record
rc-correlation-1:

======================== ========= =========================== ===========================
class                    endpoints estimated                   both causes extracted
======================== ========= =========================== ===========================
``u_regs``               52        -9.4 / -20.5 / 1            -1.0 / -9.7 / 0
``u_dfi_ctrl``           43        -18.7 / -21.2 / 7           -5.3 / -6.9 / 0
``u_dly_regs``           43        +15.8 / +39.8 / 27          +18.1 / +41.5 / 27
``cl_rdata``             28        +2.2 / +11.7 / 0            +3.2 / +9.2 / 0
``u_train.u_cmd``        19        -11.6 / -13.5 / 0           -3.3 / -3.7 / 0
``cl_status``            8         +2.8 / +4.0 / 0             +3.2 / +6.6 / 0
``u_train.u_update``     3         -28.9 / -30.0 / 3           -11.4 / -11.5 / 0
``g_lane[*].u_wr_path``  2         -25.6 / -26.0 / 2           -13.5 / -13.8 / 0
``g_lane[*].u_rd_path``  1         -14.3 / -14.3 / 0           -6.1 / -6.1 / 0
``cl_ack``               1         -0.2 / -0.2 / 0             +3.0 / +3.0 / 0
======================== ========= =========================== ===========================

The two causes account for nearly all of the pessimistic side. With both taken out, only ``q[4]`` on
chan-run4's layout still reads more than 20 ps pessimistic, and the mean comes within 2.4 ps on both
layouts. They do not account for the largest
difference on either layout, which lies on single nets whose neighbours differ from the layer average. On
chan-rc6, taking the two causes out makes that difference larger, because every estimate becomes faster
while the read paths already read fast. The figure stays open, at +39.8 ps on chan-rc6, and the set-up is
unchanged.

The router's own estimates
--------------------------

The flow repairs against the router's global-route estimate, not OpenROAD's. The check with the router's
estimate in place of OpenROAD's, the set-up unchanged, reads further off on both layouts:

================================================ ================= =================
estimate                                         chan-run4         chan-rc6
================================================ ================= =================
OpenROAD (the check)                             -31.6 / -7.2 / 4  +39.8 / -4.5 / 41
router, its default model                        -66.0 / -2.6 / 97 -57.2 / -5.3 / 81
router, its model that routes gcell centres      -48.3 / -3.6 / 88 -51.6 / -11.1 / 122
router, its forecast from the kit's rules        -78.1 / -5.4 / 87 -73.2 / -11.2 / 99
================================================ ================= =================

Its default model counts short nets at 1.26 times their drawn length and reads their capacitance within 5%.
It places some clock loads far down a trunk, however: on chan-run4's layout the wire from
``clkbuf_leaf_0_phy_clk`` to ``clkbuf_leaf_12_phy_clk`` reads 99 ps against 49 ps extracted, with the net's
total capacitance and resistance within 7% of extraction.

Not checked
-----------

- No layout was built with a changed set-up, because none came out of the measurements.
- ``make check-rc-chan`` in a fresh work tree first ran the partition's floorplan, placement, detailed route
  and final stages again, because the copied build is older than the checked-out sources and the route
  stage's record names its hook by absolute path. That rebuilt the chan-run4 layout byte for byte. The
  chan-rc6 figures come from ``make -o build/chan/final/final.def check-rc-chan``.
- The split into launch clock, capture clock, data path and setup time was read from each endpoint's worst
  path in each set. Where the two sets pick different paths, as at ``q[5]``, the parts belong to different
  paths, and the table's first row was timed along the extraction's path instead.
- Why the chan-rc6 partition differs from chan-run4, with setup 18.7 ps lower, was not looked into
  beyond the change of the setup repairs named above. A partition built with other stage margins is
  another layout, and its correlation has to be measured again.
- The measurements cover the slow corner and setup only, as the check does.
