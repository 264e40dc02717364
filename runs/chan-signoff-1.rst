Partition first sign-off run
============================

Run chan-run1: the sign-off command on the partition's first routed layout (flow of commit 5e716b7, the
training FSM fix of fa24d2f included in its netlist), in both modes at SS, TT and FF, with the RTL and bench
as committed at 00:39. The layout reached 0 overflow at global route and 0 router violations.

Every layout, deck and logic check passed apart from stale rows of the pending list: placement, macros,
grid, routing (0 violations), antenna, DRC (0), LVS (metal traced to pins, no device extraction on ASAP7),
equivalence with the synthesized netlist and with the RTL, structure, crossings, power (32.6 mW on the
workload) and IR drop (0.29%, 2.0 mV, against the partition's 0.5%). Figures of the functional mode:

============================== ========= ========= =========
figure                         SS        TT        FF
============================== ========= ========= =========
setup slack (ps)               +171.6    +259.9    +300.0
hold slack (ps)                +14.9     +8.6      +5.6
phy_clk mean insertion (ps)    227.7     170.6     138.1
============================== ========= ========= =========

phy_clk skew 16.9 ps, clock slew 38.6 ps at TT (limit 60), register skew at ports 9.6 ps.

What failed, and what followed:

.. code-block:: text

   removal/shift/TT | -0.019014 ns, phy_rst_n to u_phy_rst.stage1$_DFF_PN0_/RESETN
   hold/shift/FF    | -0.016068 ns, g_lane[0].u_rd_fifo.marker$_DFFE_PP_/QN to
                      g_lane[0].u_rd_fifo.u_marker_sync.stage1$_SDFF_PP0_/D; 140 of 15411 endpoints miss
   mutants all      | 76.667 % (at least 85), 23 of 30 caught
   gatesim          | fails from ones: ERROR cycle 0: cl_ack without a request three cycles earlier
   bench train, wrap| BENCH FAIL (pattern write eye; write window cut at the carry)

- Shift mode timed paths that capture nothing: the removal check from phy_rst_n at the reset
  synchronizers, which scan_mode holds released, and hold into data pins behind the FIFO entries and the
  restart marker, which scan_en holds on their scan inputs. The shift constraints now carry the functional
  mode's reset bound and a hold exception to those data pins only (commits after this run); the chains'
  own crossing behind the lock-up latch keeps its check. A later slack run on the same layout passes both
  modes at every corner.
- The train and wrap runs failed on two faults of the bench itself (a TRAIN_CFG field ORed into one that
  was already set, and the DRAM model's search for the launching cycle stopping short of a carry), fixed in
  commit 8d983da; all eleven runs pass since.
- Gate simulation from random and all-ones starts judged cl_ack before the reset had acted; the mutant
  survivors need better tests. Both stand in the pending list with the bench owner.
- Coverage could not be measured because the train run failed; it is measured in the next whole run.

Not run here: the RC correlation (see the flow figures record) and flat timing with the top.
