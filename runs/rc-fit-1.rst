Layer RC fitted to the partition's extraction
=============================================

Runs chan-rc1, chan-rc2 and chan-rc3: the partition built and routed, the sign-off command's parasitics and
slack checks on the layout (``--only parasitics,slack``), then ``make check-rc-chan`` and ``make
check-margins-chan``. chan-rc1 is commit 15aba03 with the kit's layer RC. chan-rc3 is built from the commit
of this record, and chan-rc2 from the same with a first fit, weighted by length, in ``flow/layer_rc.txt``.

Cause
-----

The RC correlation missed its 20 ps target on chan-run3, with the estimate pessimistic. chan-rc1 builds that
layout again, with the same sign-off slack (+38.6 ps setup, +5.3 ps hold) and the same correlation, and
gives the fit its data. The kit's layer figures hold per micron of drawn wire: fitted to the drawn lengths,
every layer's capacitance comes within 11% of the kit's, and the kit's figures give 2% more signal
capacitance than extraction in total. The global route counts 15% more signal wire than the router draws,
about twice as much on nets under 2 um, and more of it on M2 and M3, so the estimate reads high:

.. code-block:: text

   RC CORRELATION FAIL: largest difference -35.0 ps (target 20 ps) at u_train.u_update.moved[11]$_DFF_P_/D,
   estimated 128.0 against extracted 163.0; mean -7.7 ps; 3 of 200 endpoints over the target, 0 untimed
   global-route estimate with the kit figures: capacitance 40854 fF against 34758 extracted (+17.5%),
   resistance +31.9%

Fix
---

``scripts/fit_layer_rc.py`` fits the figures of M2 to M6 to the extraction of the 26,111 routed signal nets
against each net's length on each layer as the global-route estimate counts it, which
``scripts/global_route_lengths.tcl`` measures by estimating once with each layer alone at unit RC. The fit
writes ``flow/layer_rc.txt``, and the technology set-up takes M2 to M6 and the signal and clock wire figures
from it, and the vias, M1 and M7 from the kit. The plan derives the fit in its section "RC correlation".

The first fit weighted each net by one over the square root of its length. It passed on the layout it came
from, but the partition built with it (chan-rc2) missed by +48.8 ps the other way, at the delay-code read
registers, whose nets extract more per micron than the layer average:

.. code-block:: text

   RC CORRELATION FAIL: largest difference +48.8 ps (target 20 ps) at
   u_dly_regs.g_group[5].g_read.u_value.q[9]$_DFF_P_/D, estimated 198.5 against extracted 149.7;
   mean +0.4 ps; 14 of 200 endpoints over the target, 0 untimed

A stage's delay moves by about its driver's resistance times the error in its load, so the capacitance fit
now weighs each net by the drive resistance of its driver. This mainly raises M2 and M5. On chan-rc1 it
reads 6.0% more signal capacitance than extraction and the same resistance:

.. code-block:: text

                  length (um)           resistance (kohm/um)            capacitance (fF/um)
   layer      drawn    global       kit     drawn       fit       kit     drawn       fit
   M2         25462     65160    0.0462    0.0315    0.0181    0.1845    0.1690    0.1494
   M5         34042     21420    0.0193    0.0192    0.0199    0.1716    0.1526    0.1516
   global-route estimate with the fit figures: capacitance 36859 fF against 34758 extracted (+6.0%),
   resistance -0.0%

========== ========= ========= ========= =========== =========== =========================
layer      R kit     R fitted  C kit     C first fit C fitted    C refitted on chan-rc3
           (ohm/um)  (ohm/um)  (fF/um)   (fF/um)     (fF/um)     (fF/um)
========== ========= ========= ========= =========== =========== =========================
M2         46.2      18.1      0.185     0.121       0.149       0.148
M3         36.3      23.0      0.154     0.131       0.136       0.137
M4         20.3      19.5      0.189     0.193       0.184       0.179
M5         19.3      19.9      0.172     0.142       0.152       0.154
M6         11.9      15.8      0.176     0.190       0.189       0.188
signal     32.3      23.2      0.173     0.169       0.169       0.169
clock      19.3      23.1      0.172     0.142       0.142       0.144
========== ========= ========= ========= =========== =========== =========================

The kit's clock figures are those of M5. Both fits have the same resistance. The last column is the same
fit made on chan-rc3's own layout and extraction, and is not used.

Result
------

=========================== ============ ============ ============
figure                      chan-rc1     chan-rc2     chan-rc3
=========================== ============ ============ ============
layer RC                    kit          first fit    fitted
largest difference (ps)     -35.0        +48.8        -36.0
mean difference (ps)        -7.7         +0.4         -4.9
endpoints over 20 ps        3            14           3
setup WNS, func SS (ps)     +38.6        +48.5        +61.9
hold WNS, func FF (ps)      +5.3         +4.9         +3.9
area with SRAMs (um2)       7,408        7,475        7,420
=========================== ============ ============ ============

The check still fails on chan-rc3, at the same three endpoints as before, ``u_train.u_update.moved[11]`` to
``[13]``:

.. code-block:: text

   RC CORRELATION FAIL: largest difference -36.0 ps (target 20 ps) at u_train.u_update.moved[11]$_DFF_P_/D,
   estimated 123.5 against extracted 159.4; mean -4.9 ps; 3 of 200 endpoints over the target, 0 untimed

These paths run through eleven full adders joined by short nets. Each stage reads 1 to 2.5 ps slow in the
estimate, and the estimated clock arrives 27.7 ps late at the launching register against 17.5 ps at the
capturing one. The same check run with other figures on each layout, the check's script unchanged but for
the layer RC that it reads, shows that no layer figures tried bring both path families inside 20 ps:

=========== =============== ============ =========== ==============
layout      figures         largest (ps) mean (ps)   over 20 ps
=========== =============== ============ =========== ==============
chan-rc1    first fit       -14.7        -2.7        0
chan-rc1    fitted          -22.9        -5.3        3
chan-rc2    kit             -40.1        -8.4        12
chan-rc2    fitted          +36.9        -1.8        11
=========== =============== ============ =========== ==============

The only pass, the first fit on chan-rc1, is the fit's own layout. The figure stays open. What remains lies
in the global route's lengths of short nets and of the clock tree, whose nets also route with a wider
spacing than the signal nets that set the layer figures.

Stage margins
-------------

The margins of chan-run2 held on chan-rc2 (placement 28.0, tree 27.4, global route 48.1 ps against a window
of 18.5 to 48.5 ps), but on chan-rc3 placement fell 11.2 ps below the window:

.. code-block:: text

   MARGINS FAIL: placement pessimistic by 11.2 ps

They are set again from chan-rc3, each at its optimism plus 15 ps:

============== =========== =========== =========== =========== =========== ===========
stage          WNS         WNS         old margin  with it     new margin  with it
               chan-rc1    chan-rc3
============== =========== =========== =========== =========== =========== ===========
placement      76.1        86.7        66          20.7        40          46.7
clock tree     32.8        48.0        1           47.0        1           47.0
global route   37.0        56.8        6           50.8        10          46.8
sign-off       38.6        61.9
============== =========== =========== =========== =========== =========== ===========

The figures are in ps. The window on chan-rc3 is 31.9 to 61.9 ps, and ``make check-margins-chan`` passes
with the new margins. Rewriting the flow settings placed the partition again. The placement came out alike,
so the later stages and the final layout of chan-rc3 stand. ``make check-margins-fails`` and ``make
check-rc-chan-fails`` still fail as they must on chan-rc3.

Not checked
-----------

- Only the parasitics and slack checks of the sign-off command ran on chan-rc2 and chan-rc3. chan-rc3 is not
  signed off, and chan-run3 stays the signed-off partition.
- Hold at the fast corner fell from +5.3 to +3.9 ps. Flat timing has not run on chan-rc3, and hold inside a
  partition reads 4 to 6 ps worse there than alone.
- The set-up is shared, so the top's estimates change as well (M2 to M6 and the wire figures, with M7 at the
  kit's). The top has not been built with them, and its margins are unchecked.
- The partition's views, equivalence, DRC, LVS, power and IR were not run on the new layouts.
- The correlation covers setup at the slow corner only.
- CI has not run on these changes.
- ``make fit-layer-rc`` gives ``flow/layer_rc.txt`` again byte for byte from chan-rc1's layout and
  extraction. That layout needs the kit's figures, that is the commit before this record.

Refit on the redesigned grid (chan-rc4, chan-rc5)
-------------------------------------------------

The power grid redesign (record top-grid) widened the partition's M6 straps, which takes 72 of its M6
tracks, and the outline froze at the RTL freeze's size. The partition built with the fit of chan-rc1 on
that grid (chan-rc4) read worse: -45.3 ps, mean -6.2 ps, 18 of 200 endpoints over, the largest at the
clock gate enables of the delay-code registers, whose nets now detour around the wider straps. With the
kit's figures the same layout reads -79.5 ps and 26 over. ``make fit-layer-rc`` on chan-rc4 gives figures
within 2 to 10% of the first (``flow/layer_rc.txt`` now names chan-rc4), and the partition built with
them is chan-rc5:

=========================== ============ ============
figure                      chan-rc4     chan-rc5
=========================== ============ ============
layer RC                    fit of rc1   fit of rc4
largest difference (ps)     -45.3        -31.6
mean difference (ps)        -6.2         -7.2
endpoints over 20 ps        18           4
setup WNS, func SS (ps)     +55.2        +47.9
hold WNS, func FF (ps)      +5.3         +5.2
=========================== ============ ============

.. code-block:: text

   RC CORRELATION FAIL: largest difference -31.6 ps (target 20 ps) at
   u_dly_regs.g_group[6].g_read.u_value.q[4]$_DFF_P_/D, estimated 131.3 against extracted 162.9;
   mean -7.2 ps; 4 of 200 endpoints over the target, 0 untimed

This is the third well-founded attempt (the fit weighted by length, by drive, and the drive-weighted fit
made on the layout that ships), and the figure stays open at -31.6 ps with the cause above: the global
route's lengths of short nets and of the clock tree, which per-layer figures can't separate. The
partition's stage margins are set again from chan-rc5 (30, 7 and 2 ps): placement 33.0, tree 32.7 and
global route 32.4 ps against a window of 17.9 to 47.9 ps.
