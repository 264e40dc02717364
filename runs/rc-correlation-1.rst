RC correlation on the signed-off partition (chan-run4)
======================================================

``make check-rc-chan`` ran as part of the clean ``make signoff`` run at commit f547ebf. It compares the
global-route estimate of the partition's layout, with the technology set-up's fitted layer RC (fit of run
chan-rc4), against the sign-off command's extraction of the same layout at the slow corner, endpoint by
endpoint, on the 200 endpoints that the extraction ranks worst.

Cause
-----

The estimate still reads pessimistic on the adder chain of the drift tracker and on one delay-code read
register. Per-layer figures can't take these out without moving other endpoints the other way (records
rc-fit-1 and top-grid). The check fails and stays open in ``signoff/pending``:

.. code-block:: text

   RC CORRELATION FAIL: largest difference -31.6 ps (target 20 ps) at
   u_dly_regs.g_group[6].g_read.u_value.q[4]$_DFF_P_/D, estimated 131.3 against extracted 162.9;
   mean -7.2 ps; 4 of 200 endpoints over the target, 0 untimed

The worst five endpoints (slack in ps, difference = estimated - extracted)::

   u_dly_regs.g_group[6].g_read.u_value.q[4]$_DFF_P_/D    131.3   162.9   -31.6
   u_train.u_update.moved[12]$_DFF_P_/D                  107.2   135.9   -28.7
   u_train.u_update.moved[11]$_DFF_P_/D                  111.7   138.7   -27.0
   u_train.u_update.moved[13]$_DFF_P_/D                  128.1   154.9   -26.8
   g_lane[0].u_wr_path.wck$_SDFF_PP0_/D                   93.9   112.6   -18.7

By class of path
----------------

The endpoints are grouped by the first level of their name, and by the second under ``u_train`` and the
lanes. ``cl_*`` are the partition's bus outputs.

======================== ========= =============== =============== ============ ============ ========
class                    endpoints estimated (ps)  extracted (ps)  mean diff    worst diff   over 20
======================== ========= =============== =============== ============ ============ ========
``u_regs``               52        125.7           136.1           -10.5        -17.6        0
``u_dfi_ctrl``           43        97.9            113.4           -15.4        -18.0        0
``cl_rdata``             32        161.2           159.9           +1.3         +9.8         0
``u_dly_regs``           30        147.0           150.2           -3.2         -31.6        1
``u_train.u_cmd``        20        106.5           117.1           -10.6        -12.8        0
``u_train.u_fsm``        8         185.3           166.9           +18.4        +19.4        0
``cl_status``            8         156.8           155.0           +1.9         +3.4         0
``u_train.u_update``     3         115.7           143.2           -27.5        -28.7        3
``g_lane[*].u_wr_path``  2         97.1            115.2           -18.1        -18.7        0
``g_lane[*].u_rd_path``  1         154.9           163.9           -9.1         -9.1         0
``cl_ack``               1         163.3           164.0           -0.7         -0.7         0
======================== ========= =============== =============== ============ ============ ========

The estimated and extracted columns are the mean slack of the class. The register-to-register classes
read 10 to 15 ps pessimistic on average, the bus outputs within 2 ps, and the training FSM 18 ps
optimistic. Only the drift tracker's three endpoints and one delay-code read register lie beyond 20 ps.
The table was made from ``build/chan/rc_correlation.rpt`` of that run with a one-line awk grouping of the
200 endpoint rows.

=========================== ============ ============
figure                      chan-run3    chan-run4
=========================== ============ ============
layer RC                    kit          fit of chan-rc4
largest difference (ps)     -35.0        -31.6
mean difference (ps)        -7.7         -7.2
endpoints over 20 ps        3            4
=========================== ============ ============

Not checked: hold, the fast corner and the top, whose RC correlation the specification does not ask for.
