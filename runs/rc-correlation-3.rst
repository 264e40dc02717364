RC correlation on release 1.6's partitions (rc-correlation-3)
=============================================================

Release 1.6's clean run read the RC correlation at -37.8 ps with 29 of the 200 worst endpoints over
20 ps (chan-run9) and at -42.0 ps with 6 over at the grade (chan-9600-6), against +28.6 ps with 20 over
and +33.4 ps with 6 over when the miss was first listed (release 1.4). Every trial below ran the check's
own estimate (``scripts/rc_correlation.tcl``) on those two routed layouts and their sign-off extractions,
with the set-up changed in a copy. No new layout was built, so none of these figures comes from a layout
that its set-up made.

Where the errors lie
--------------------

Each endpoint's worst extracted path was timed again in the estimate's session along the same pins.
The slack difference splits into launch clock, capture clock, data and setup (estimated less extracted,
in ps; the slack difference is the capture's less the other three):

=============================================== ====== ====== ======= ====== =====
endpoint                                        slack  launch capture data   setup
=============================================== ====== ====== ======= ====== =====
``u_train.u_update.moved[11]`` (8533)           -37.8  +25.2  +18.1   +31.1  +0.2
``g_lane[1].u_wr_path.wck`` (8533)              -25.1  +25.5  +18.4   +4.3   +13.7
``u_dly_regs.g_group[5].g_read.u_value.q[0]``   +31.8  +22.5  +19     -35    0
``u_train.u_fsm.unreach_value[9]`` (8533)       +27.0  +23.5  +23.5   -25.8  -0.2
``u_train.u_update.moved[12]`` (grade)          -42.0  +32.0  +23.9   +34.3  0
=============================================== ====== ====== ======= ====== =====

- The drift tracker's adder (``moved``) reads slow. Each carry net is under 1.5 um drawn, and the estimate
  joins each pin to its gcell's centre with a stub priced on M2 or M3, so the nets read 2 to 15 times their
  extracted capacitance (``_09270_``: 0.32 fF against 0.04 fF) and each stage 1 to 4.7 ps slow. A nonzero
  M1 capacitance changed nothing, because the stubs never take M1.
- ``wck`` reads slow on one sparse 70 um net (11.62 fF against 8.84 fF, 15% coupling), whose slow edge also
  costs 13.7 ps of setup.
- The delay-code read registers and the training FSM's flags read fast on long nets with 56 to 77%
  coupling: ``_00154_`` from ``u_regs.u_request.q[41]`` reads 8.77 fF against 12.50 fF, about 20 ps of
  clock-to-output on 20 of the 29 endpoints over the target.
- The estimated clock arrives 16 to 32 ps late at every register, because the tree's double-spacing rule
  lowers its extracted coupling, and launch and capture differ by up to 7 ps.

What the set-up can reach
-------------------------

==================================================== ===================== =====================
change (largest / mean / over 20 ps)                 8533                  grade
==================================================== ===================== =====================
none (the clean run)                                 -37.8 / -1.9 / 29     -42.0 / -5.6 / 6
layer RC fitted again on chan-run9                   -36.9 / -1.6 / 29     -43.2 / -6.1 / 4
global routing aware of resistance                   -39.8 / -0.8 / 25     -40.9 / -6.2 / 8
OpenROAD's CUGR global router                        -146.0 / -26.2 / 88   not run
M2 and M3 adjustments 0.5 and 0.4                    -37.5 / -3.8 / 9      -38.1 / -6.2 / 4
the same, layer RC fitted again                      -33.9 / -2.0 / 17     -36.7 / -6.5 / 5
layer RC tuned to the 400 endpoints                  -33.6 / -0.7 / 34     -31.5 / -3.7 / 6
nets under 2.5 um from their pins' Steiner tree      +33.1 / +1.1 / 32     +34.2 / -3.5 / 6
Steiner short nets, the adjustments and the refit    -30.9 / +0.8 / 30     +29.2 / -4.4 / 3
==================================================== ===================== =====================

A linear model of all 400 endpoints against each layer's capacitance and resistance and the via
resistance (24 runs) gives about 31 ps with 20 or more over at 8533 as the best that any per-layer set
can reach at both grades together, and a set tuned to one grade fails the other by up to 49.7 ps. The
two families of error ride the same layers: more capacitance on M2 mends the fast long nets and slows
the adder further. Pricing the short nets from their pins' Steiner tree mends the adder (-17.9 ps at
``moved[11]``), but leaves the coupled long nets at +31 to +33 ps. OpenROAD's estimate prices a wire
by its layer alone and keeps its gcell at 15 track pitches, so neither coupling nor a short net's stub
has a figure of its own.

Outcome
-------

No change reached 20 ps at either grade, and none reached the figures of release 1.4 at both: the best
joint result, -30.9 ps with 30 over at 8533 and +29.2 ps with 3 over at the grade, needs new global-route
adjustments, a refit and a second estimator inside the flow's global-route stage, all of which move the
partition's repairs and its detailed routing, and it would still miss release 1.4's 28.6 ps at 8533. The
set-up is left as it is, and the miss stays open at both grades (rows ``rc_correlation`` and
``rc_correlation_9600`` of ``signoff/pending``).

Not done: no layout was built with any of these set-ups, so their effect on the partition's own slack,
hold and stage margins was not measured, and the CUGR, M1 and critical-net trials ran at 8533 only.
