Integration notes
=================

``drumfish_top`` is delivered as one hard block of about 1,630 by 81.8 um (1,630.1 um wide at its first placement, run top-place-first), with its eight channel partitions inside it. The memory controller connects on its north edge, the byte and CA slices of each channel stand outside it along its south edge, and APB enters on its west edge. The block routes signals on M1 to M7 and carries power on M8 and M9. The behaviour at every port is specified in the interface specification, and the plan gives the clocking and the budgets that these notes rest on.

Ports and edges
---------------

============ ============================================================== =====================================================
edge         ports                                                          order
============ ============================================================== =====================================================
north        ``ch<N>_dfi_*``, ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``   above ``u_chanN``, in the partition's north pin order
north middle ``phy_clk``, ``phy_rst_n``, ``scan_en``, ``scan_mode``,        above the hub
             ``scan_in[33:32]``, ``scan_out[33:32]``
south        ``ch<N>_rx*``, ``ch<N>_tx*``, ``ch<N>_ca_*``, ``ch<N>_dly_*``, below ``u_chanN``, in slice order
             ``ch<N>_rclk0``, ``ch<N>_rclk1``
west         ``pclk``, ``presetn``, ``apb_*``, ``irq``                      north half of the edge
east         none
============ ============================================================== =====================================================

Channel N's ports stand over or under partition ``u_chanN``, and ``u_chan0`` is the westmost. The south ports follow the slice order of the specification's "Byte and CA slices" section, from west to east: lane 0 (DQ0 to DQ7, DMI0, strobe slice), CA slice, lane 1 (DQ8 to DQ15, DMI1, strobe slice). Within each slice they follow the slice's pin table below, and ``flow/chan/pins.tcl`` holds the exact order of the partition, which the top repeats. The order freezes at RTL freeze.

Top port budgets
~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers, at the slow corner. Minimum delays are 0.

====================================================== ========= ============ =================
ports                                                  clock     input delay  output delay
====================================================== ========= ============ =================
``ch<N>_dfi_*``                                        phy_clk   375 ps       375 ps
``ch<N>_rx0_*``, ``ch<N>_rx1_*``                       rclk      470 ps
``ch<N>_tx*``, ``ch<N>_ca_*``, ``ch<N>_dly_*``         phy_clk                420 ps
``apb_*``                                              pclk      4.5 ns       4.5 ns
====================================================== ========= ============ =================

Clocks
------

=================== ========== ===================================================================================
clock               frequency  how to drive it
=================== ========== ===================================================================================
``phy_clk``         1066.7 MHz CK of the DRAM (data rate / 8), into the top's port at the middle of the north edge
``ch<N>_rclkL``     1066.7 MHz from the ``rclk_out`` pin of lane L's strobe slice, same rate as ``phy_clk``, any fixed phase
``pclk``            100 MHz    any source, asynchronous to the others
=================== ========== ===================================================================================

The block's ``phy_clk`` budgets count from the mean arrival of ``phy_clk`` at its registers, over the top's own registers and those of all eight partitions. The DFI controller and the slices must therefore see ``phy_clk`` at that latency after the block's ``phy_clk`` port, at each corner, within 10 ps, because any difference comes straight off the port budgets in the table above. The latency below is the mean arrival that flat timing measures over both levels (run flat-1). The project's latency check (``make check-clock-latency``) compares these rows with flat timing of the built block and fails when the block has moved by more than the tolerance, so the figures stay true of the hand-off.

============== ====== ========== ==========
clock          corner latency    tolerance
============== ====== ========== ==========
``phy_clk``    SS     536 ps     10 ps
``phy_clk``    TT     434 ps     10 ps
``phy_clk``    FF     378 ps     10 ps
============== ====== ========== ==========

The latest register sees ``phy_clk`` 568.6 ps after the port at the slow corner (at most 595 ps), and the skew over all registers of both levels is 67.0 ps (at most 100 ps).

Each lane's read clock is one net of the chip. The strobe slice's ``rclk_out`` drives the top's ``ch<N>_rclkL`` port and the ``rclk`` pins of the lane's nine DQ and DMI slices and of the strobe slice itself. Balance it so that every ``rclk`` pin and the top's port see the edge within 20 ps, because the read data budgets count from the edge at the top's port. For a chip-level timing run, create the clock on the strobe slice's ``rclk_out`` pin, with the period of ``phy_clk``, and keep it asynchronous to ``phy_clk`` as the block's own constraints do.

In the shift mode every clock runs at 100 MHz from its own source, with ``scan_en`` and ``scan_mode`` at 1. The strobe slices must therefore drive ``rclk_out`` from a test clock while ``scan_mode`` is 1, because the block's ``ch<N>_rclkL`` ports are its only way into the capture flops of the scan chains.

Resets
------

``phy_rst_n`` and ``presetn`` are active low. Each may be asserted at any time, alone or together, and is released through a reset synchronizer inside the block, so neither needs to be synchronous to its clock. The clock of each domain must run while its reset is released. Only ``phy_rst_n`` resets the partitions.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at the slow corner). Its supply pins are its M9 straps. The static IR drop is at most 2%, of which the block's top level holds 1.5% and each partition 0.5%. The top's IR analysis assumes the bump grid below, and the chip's package must give bumps at least this dense.

================================ ==================================================================
item                             assumption
================================ ==================================================================
bump pitch, each supply          40 um in both directions
bump rows                        at 20 um and 60 um from the block's south edge
VDD bumps                        x = 20 + 40i um
VSS bumps                        x = 40 + 40i um
M9 straps                        1.6 um wide, north-south, one over every bump column of its supply
feed points                      one at each bump, on its M9 strap (82 VDD and 80 VSS on 1,630 um)
current                          at least 4.5 mA at each VDD bump: 260 mW in the eight partitions, more with the top's own logic
================================ ==================================================================

Positions count from the block's lower left corner. A partition draws 32.6 mW on the workload and drops 0.29% of its 0.5% (run chan-run1). The top's own power and drop are estimates that the block's power and IR runs replace. A coarser grid needs the IR analysis to be run again before it is accepted.

Byte and CA slices
------------------

The slices are black boxes of the chip, outside the block. The project ships its own estimated views of them in ``views/`` for placement and for the budgets. The slice designers' views replace them.

============ ============================== ============ ==========================
macro        views                          size (um)    use
============ ============================== ============ ==========================
slice_dq     slice_dq.lef, slice_dq.lib     7.296 x 40   each DQ and DMI pin (18 a channel)
slice_strobe slice_strobe.lef, .lib         14.976 x 40  each lane's strobe (2 a channel)
slice_ca     slice_ca.lef, slice_ca.lib     23.808 x 40  CA (1 a channel)
============ ============================== ============ ==========================

The 21 slices of channel N stand in one row under ``u_chanN`` in the order of the south ports, in R0, and the row is 185.1 um wide. Every pin faces north on M5, 0.192 um apart, so that each slice's pins stand below the block's ports that they connect to. The height of 40 um is a placeholder. The views carry signal and clock pins only. The supplies of the slices, their I/O supply and their pads come with the slice designers' own views, and no GDS is shipped for them.

Pins
~~~~

Pins stand from west to east in the order of each table, and bus bits from bit 0 upward. For DQ ``i`` of lane L, ``p`` is ``i``; for the DMI slice of lane L, ``p`` is 8.

``slice_dq``:

================ ====== =======================================================
pin              dir    connects to
================ ====== =======================================================
``rclk``         in     lane L's read clock, the strobe slice's ``rclk_out``
``rx[b]``        out    ``ch<N>_rxL_dq[8b+i]``, or ``ch<N>_rxL_dmi[b]`` for DMI
``phy_clk``      in     the chip's ``phy_clk``
``tx[b]``        in     ``ch<N>_txL_dq[8b+i]``, or ``ch<N>_txL_dmi[b]`` for DMI
``dly_rd[j]``    in     ``ch<N>_dly_rdL[10p+j]``
``dly_wr[j]``    in     ``ch<N>_dly_wrL[10p+j]``
================ ====== =======================================================

``slice_strobe``:

================ ====== =======================================================
pin              dir    connects to
================ ====== =======================================================
``rclk_out``     out    ``ch<N>_rclkL`` and the ``rclk`` pins of the lane
``rclk``         in     its own ``rclk_out`` net
``rx_valid``     out    ``ch<N>_rxL_valid``
``phy_clk``      in     the chip's ``phy_clk``
``tx_oe[b]``     in     ``ch<N>_txL_oe[b]``
``tx_wck[b]``    in     ``ch<N>_txL_wck[b]``
``tx_rden[b]``   in     ``ch<N>_txL_rden[b]``
``dly_dqs[j]``   in     ``ch<N>_dly_dqsL[j]``
================ ====== =======================================================

``slice_ca``:

================ ====== =======================================================
pin              dir    connects to
================ ====== =======================================================
``phy_clk``      in     the chip's ``phy_clk``
``ca_ca[j]``     in     ``ch<N>_ca_ca[j]``
``ca_cs[j]``     in     ``ch<N>_ca_cs[j]``
``ca_ck_en``     in     ``ch<N>_ca_ck_en``
``ca_reset_n``   in     ``ch<N>_ca_reset_n``
``dly_ca[j]``    in     ``ch<N>_dly_ca[j]``
``dly_upd[j]``   in     ``ch<N>_dly_upd[j]``
================ ====== =======================================================

``scripts/check_slice_views.py`` checks that the LEF and Liberty views agree on every pin and direction, that every pin faces north in this order, and that the pins meet the partition's south ports one to one with opposite directions.

Timing
~~~~~~

The views are for the slow corner (0.63 V, 100 C). They give the block's budgets less 20 ps for the wire between the block's port and the slice pin and for the difference between the slice's clock and the block's register clock.

============================================ ======= ==========================
arc                                          value   block budget
============================================ ======= ==========================
setup of every slice input to ``phy_clk``    400 ps  420 ps output delay
hold of every slice input to ``phy_clk``     -20 ps  0 ps minimum output delay
read data clock-to-output from ``rclk``      450 ps  470 ps input delay
read data minimum clock-to-output            200 ps  0 ps minimum input delay
============================================ ======= ==========================

The minimum clock-to-output has no view yet. It must stay above the insertion of the read clock from the block's ``ch<N>_rclkL`` port to its capture flops, since the block's budget takes read data as changing no earlier than that clock edge at its flops. That insertion is about 210 ps: the partition's tree measures 167 ps for ``rclk0`` and 160 ps for ``rclk1`` (run chan-run1), and the top's port buffer is estimated at 45 ps.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects them in ``build/handoff/``, one folder a level. The top's views include the partitions as placed in it. The partition's own views are shipped too, for a chip team that places channels on their own. The partition is 187.81 by 73.71 um (run chan-run1), routes on M1 to M6 and leaves the north third of its height free of M6 for the top's spine.

=================== ========================================== =====================================
view                files                                      content
=================== ========================================== =====================================
GDS                 ``LEVEL.gds``                              the routed layout, with the SRAMs merged
LEF                 ``LEVEL.lef``                              abstract with pins, obstructions and M9 (top) or M6 (partition) supply pins
Liberty             ``LEVEL_slow.lib``, ``LEVEL_fast.lib``,     timing views of the block, each written from one corner
                    ``LEVEL_typ.lib``
netlist             ``LEVEL.v``                                the routed netlist with scan, clock tree and buffers
SPEF                ``LEVEL_slow.spef``, ``LEVEL_fast.spef``,   extracted parasitics for each corner
                    ``LEVEL_typ.spef``
SDC                 ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     constraints of the functional and shift modes
slices              ``slice_dq``, ``slice_strobe``,             the project's own estimated views, from ``views/``
                    ``slice_ca`` (LEF and Liberty)
=================== ========================================== =====================================

``LEVEL`` is ``drumfish_top`` or ``drumfish_chan``. The corners are SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, and TT at 0.7 V and 25 C. The SRAM has a typical view only, so its timing in every corner carries a 10% derate, and figures that rest on it are estimates.
