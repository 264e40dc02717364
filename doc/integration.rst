Integration notes
=================

``drumfish_top`` is delivered as one hard block of 1,630.9 by 81.8 um (run top-run4), with its eight channel partitions inside it. The memory controller connects on its north edge, the byte and CA slices of each channel stand outside it along its south edge, and APB enters on its west edge. The block routes signals on M1 to M7 and carries power on M8 and M9. The behaviour at every port is specified in the interface specification, and the plan gives the clocking and the budgets that these notes rest on. The partition ``drumfish_chan`` is delivered with views of its own as well, for a chip team that places channels without the top.

The design is not signed off. The partition passes the sign-off command (chan-run5). The top passes every check of the command but one, its DRC, which stands open under a row with a ``tool:`` reason, and the project's own check that stands in for it passes (top-run4). The open items are listed under `Open items`_.

Floorplan
---------

Top edges
~~~~~~~~~

============ ============================================================== =====================================================
edge         ports                                                          order
============ ============================================================== =====================================================
north        ``ch<N>_dfi_*``, ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``   above ``u_chanN``, in the partition's north pin order
north middle ``phy_clk``, ``phy_rst_n``, ``scan_en``, ``scan_mode``,        above the hub, x = 814.8 to 816.0 um
             ``scan_in[33:32]``, ``scan_out[33:32]``
south        ``ch<N>_rx*``, ``ch<N>_tx*``, ``ch<N>_ca_*``, ``ch<N>_dly_*``, below ``u_chanN``, in slice order
             ``ch<N>_rclk0``, ``ch<N>_rclk1``
west         ``pclk``, ``presetn``, ``apb_*``, ``irq``                      y = 0.5 to 17.6 um, on M4
east         none
============ ============================================================== =====================================================

The north and south pins stand on M5, 0.024 um wide and 0.192 um deep, at the die edge: 2,736 on the north edge and 7,384 (eight times 923) on the south edge. Positions count from the block's lower left corner (run handoff-1). Channel N's ports stand over or under partition ``u_chanN``, and ``u_chan0`` is the westmost.

Partition row
~~~~~~~~~~~~~

The eight partitions stand in one row at y = 4.05 um, all in R0, with the hub between ``u_chan3`` and ``u_chan4``. Strips of 3.5 um along the north and south edges hold the top's port buffers.

============= ====================================== ==============================================
item          position or size (run handoff-1)       note
============= ====================================== ==============================================
``u_chanN``   x = 10.800 + 198.288 N um (N = 0 to 3) lower left corner
``u_chanN``   x = 837.216 + 198.288 (N - 4) um       N = 4 to 7
channels      10.1 um between partitions             the specification allows at most 12 um
hub           x = 793.9 to 837.2 um                  the top's own logic and two channels
============= ====================================== ==============================================

Partition outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is 188.19 by 73.71 um (run handoff-1) and routes on M1 to M6. Its pins stand on M5, one row on each edge: 923 on the south edge at a pitch of 0.192 um from x = 5.568 to 182.592 um, and 432 on the north edge at a pitch of 0.432 um from x = 1.008 to 187.200 um. The east and west edges have no pins.

The south order is the slice order of the interface specification (section "Byte and CA slices (south edge)") and freezes with the RTL (commit a0793f3). ``flow/chan/pins.tcl`` holds it, and the top repeats it under each partition. From west to east the slices are lane 0 (DQ0 to DQ7, DMI0, strobe), the CA slice and lane 1 (DQ8 to DQ15, DMI1, strobe). Within a slice the pins stand in the order below, each bus from its lowest listed bit upward. For DQ ``i`` of lane L, ``i`` counts 0 to 7 within the lane.

======== ================================================================================ =====
slice    pins, west to east                                                               count
======== ================================================================================ =====
DQ ``i`` ``rxL_dq[8b+i]`` for b = 0 to 7, ``txL_dq[8b+i]`` for b = 0 to 7,                36
         ``dly_rdL[10i+9:10i]``, ``dly_wrL[10i+9:10i]``
DMI      ``rxL_dmi[7:0]``, ``txL_dmi[7:0]``, ``dly_rdL[89:80]``, ``dly_wrL[89:80]``       36
strobe   ``rclkL``, ``rxL_valid``, ``txL_oe[7:0]``, ``txL_wck[7:0]``, ``txL_rden[7:0]``,  76
         ``dly_dqsL[49:0]``
CA       ``ca_ca[13:0]``, ``ca_cs[3:0]``, ``ca_ck_en``, ``ca_reset_n``, ``dly_ca[99:0]``, 123
         ``dly_upd[2:0]``
======== ================================================================================ =====

The north edge carries each lane's DFI data above the lane, grouped by DQ pin as the slices are, and the rest in the middle. The bus pins are no ports of the top, which drives them from its spine. At the top, channel N's ``ch<N>_dfi_*`` ports and ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` stand above ``u_chanN`` in this order.

======================= ================================================================================================ =====
group                   pins, west to east                                                                               count
======================= ================================================================================================ =====
lane 0 DFI data         for each DQ ``i`` = 0 to 7 and beat b = 0 to 7, ``dfi_wrdata[16b+i]`` beside                     144
                        ``dfi_rddata[16b+i]``, then ``dfi_wrdata_mask[2b]`` beside ``dfi_rddata_dbi[2b]``
commands and handshakes ``dfi_address``, ``dfi_cs``, ``dfi_reset_n``, ``dfi_dram_clk_disable``, the write and            45
                        read enables, ``dfi_rddata_valid``, the init, update, PHY-master and low-power
                        handshakes, ``dfi_error``
clock, reset and scan   ``phy_rst_n``, ``phy_clk``, ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``      12
bus                     ``bc_sel``, ``bc_write``, ``bc_addr[11:0]``, ``bc_wdata[31:0]``, ``cl_ack``, ``cl_rdata[31:0]``, 87
                        ``cl_status[7:0]``
lane 1 DFI data         as lane 0, with ``16b+8+i`` and ``2b+1``                                                         144
======================= ================================================================================================ =====

Spine band
~~~~~~~~~~

The partition carries no M6 in the north third of its height, above y = 49.14 um, and its abstract shows that band open on M6. The top routes its spine there: the broadcast bus (45 wires and a select for each partition ahead), one ORed collect return on each side of the hub (33 wires) and each partition's ``cl_status``, which drop to the partitions' north pins on M7. The band holds 383 M6 tracks, 287 of them usable after the router's 25% adjustment, and the busiest segment used 117 of them at global route (over ``u_chan2``, run handoff-1). Inside the top nothing of the chip may route, because the top's abstract closes M1 to M8 over the whole block. A chip that places partitions without the top keeps the band for its own spine in the same way.

Clocks and resets
-----------------

Clocks
~~~~~~

=================== ========== ===================================================================================
clock               frequency  how to drive it
=================== ========== ===================================================================================
``phy_clk``         1066.7 MHz CK of the DRAM (data rate / 8), into the top's port at the middle of the north edge
``ch<N>_rclkL``     1066.7 MHz from the ``rclk_out`` pin of lane L's strobe slice, same rate as ``phy_clk``, any fixed phase
``pclk``            100 MHz    any source, asynchronous to the others, with a period of at least four ``phy_clk`` periods
=================== ========== ===================================================================================

The block's ``phy_clk`` budgets count from the mean arrival of ``phy_clk`` at its registers, over the top's own registers and those of all eight partitions. The DFI controller and the slices must therefore see ``phy_clk`` at that latency after the block's ``phy_clk`` port, at each corner, within 10 ps, because any difference comes straight off the port budgets in `Port budgets`_. The latency below lies between the mean arrivals that flat timing measures over both levels on release 1.1's layouts (run flat-8: 496.6, 402.0 and 350.4 ps) and on release 1.2's (run flat-eco-6: 507.6, 410.3 and 357.5 ps), within 7 ps of each. The project's latency check (``make check-clock-latency``) compares these rows with flat timing of the built block and fails when the block has moved by more than the tolerance, so the figures stay true of the hand-off.

============== ====== ========== ==========
clock          corner latency    tolerance
============== ====== ========== ==========
``phy_clk``    SS     501 ps     10 ps
``phy_clk``    TT     405 ps     10 ps
``phy_clk``    FF     353 ps     10 ps
============== ====== ========== ==========

The latest register sees ``phy_clk`` 545.9 ps after the port at the slow corner (at most 595 ps), and the skew over all registers of both levels is 62.9 ps (at most 100 ps), both from run flat-eco-6 (519.7 and 44.6 ps in release 1.1, flat-8). The latest registers are release 1.2's new command words, whose clock gates hang on the partition's tree beside release 1.1's. Inside one partition the mean arrival is 190.0 ps at SS and 117.1 ps at FF from its own ``phy_clk`` pin (the ECO partition's views of run chan-eco-7). These figures stand in the ``.clocks`` files of the partition's views, and the top's tree is balanced to them.

Each lane's read clock is one net of the chip. The strobe slice's ``rclk_out`` drives the top's ``ch<N>_rclkL`` port and the ``rclk`` pins of the lane's nine DQ and DMI slices and of the strobe slice itself. Balance it so that every ``rclk`` pin and the top's port see the edge within 20 ps, because the read data budgets count from the edge at the top's port. For a chip-level timing run, create the clock on the strobe slice's ``rclk_out`` pin, with the period of ``phy_clk``, and keep it asynchronous to ``phy_clk`` as the block's own constraints do. The read clocks reach their latest FIFO entry 189.1 ps after the top's port (run flat-8).

``pclk`` runs the APB slave and the interrupt. Its crossing to ``phy_clk`` passes toggles through two-flop synchronizers, and the reset behaviour in the interface specification assumes a ``pclk`` period of at least four ``phy_clk`` periods (3.75 ns).

Resets
~~~~~~

``phy_rst_n`` and ``presetn`` are active low. Each may be asserted at any time, alone or together, and is released through a reset synchronizer inside the block, so neither needs to be synchronous to its clock. The clock of each domain must run while its reset is released. The table gives what each reset does when it is asserted alone, and the interface specification (sections "Resets of the partition" and "Resets of the top") gives the cycles.

================= ========================================== ===================================================================
reset             resets                                     seen at the ports
================= ========================================== ===================================================================
``phy_rst_n``     the top's ``phy_clk`` registers and every  ``txL_oe`` is 0 from the first ``phy_clk`` edge and the write data
                  partition with both capture domains, while from the second. DFI inputs are ignored up to the cycle after the
                  the SRAMs keep undefined contents          release, and the lanes come out untrained, so ``dfi_phymstr_req``
                                                             is 1 until offset training has run. An APB access of a ``phy_clk``
                                                             register ends with PSLVERR, and ``IRQ_STATUS`` and ``IRQ_ENABLE``
                                                             keep their contents.
``presetn``       the APB slave's ``pclk`` side,             ``apb_pready`` and ``apb_pslverr`` are 0 at once. An access already
                  ``IRQ_STATUS`` and ``IRQ_ENABLE``          on the ``phy_clk`` side completes there and its answer is dropped,
                                                             so software treats a write pending at ``presetn`` as unknown. The
                                                             first access after release completes normally, and nothing is
                                                             replayed.
``CTRL.cap_rstL`` lane L's capture domain in one partition   A register bit, not a port. The partition holds its DFI PHY-master
                                                             window (``dfi_phymstr_req``) while the lane is in reset and until
                                                             offset training has run again, so no read is accepted meanwhile.
================= ========================================== ===================================================================

Only ``phy_rst_n`` resets the partitions. It enters each partition unsynchronized, and each partition releases it through its own synchronizers.

DFI controller
~~~~~~~~~~~~~~

A partition counts its channel drained only 64 cycles after the last command that it sent to the CA slice and 16 cycles after the last enable, so that the ``dfi_wrdata_en`` and ``dfi_rddata_en`` of a command sent in the cycle before a PHY master or update window is granted are still taken at the memory's write and read latencies (``tphy_wrlat`` and ``trddata_en``), at both grades. The 64 cycles are the span in which training's own reads must return. An enable that comes later still falls into a window that the partition already owns: write data is ignored there, and a read can meet a lane in capture reset (interface specification, section "DFI control").

Test
----

The block has 34 scan chains, each with its own ``scan_in`` and ``scan_out`` port on the north edge. In the shift mode every clock runs at 100 MHz from its own port, with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` holds every reset synchronizer released, so the resets need no value while shifting. The strobe slices must drive ``rclk_out`` from a test clock while ``scan_mode`` is 1, because the block's ``ch<N>_rclkL`` ports are its only way into the capture flops of the scan chains.

=================== ================================================ ============ ========
ports               chain                                            length       inverts
=================== ================================================ ============ ========
``[4N]``            ``ch<N>_rclk0`` flops, a lock-up latch, then     1,965        no
                    ``phy_clk`` flops of partition N
``[4N+1]``          ``ch<N>_rclk1`` flops, a lock-up latch, then     1,965        no
                    ``phy_clk`` flops of partition N
``[4N+2]``          ``phy_clk`` flops of partition N                 1,965        yes
``[4N+3]``          ``phy_clk`` flops of partition N                 1,964        no
``[32]``            the top's ``pclk`` flops                         106          no
``[33]``            the top's ``phy_clk`` flops                      1,371        yes
=================== ================================================ ============ ========

The lengths of chains [4N] and [4N+1] count their lock-up latch. The partition's chains are those of release 1.2, whose ECO spliced its 352 new flops into them (record eco-1), as the scan shift check of the ECO's layout shifts them (N = 0 to 7, one layout for all eight partitions). Release 1.1's partition had 1,877, 1,877, 1,876 and 1,877 cells on them. ASAP7's scan flop has an inverting output only, so a chain with an odd number of flops delivers the complement of its input, and the chip's patterns must allow for that. Every chain ends on a ``phy_clk`` flop except chain 32, which is on ``pclk`` throughout. A chip that joins chains end to end puts a lock-up latch between two chains whose clocks differ, as the partition does inside chains 0 and 1, clocked by the clock of the chain that ends there. In the shift mode the block's constraints give every scan port 4 ns, 40% of the 10 ns period, on each side, and the longest chain shifts in about 20 us.

Power
-----

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at the slow corner). Its supply pins are its M9 straps. The static IR drop is at most 2%, of which the top level holds 1.5% and each partition 0.5%, because the drops of the levels add.

=========== ======= ========= =============================================== ==========================================
level       share   at 0.7 V  measured                                        power on the workload
=========== ======= ========= =============================================== ==========================================
partition   0.5%    3.5 mV    0.25%, 1.75 mV (chan-run10)                     20.0 mW (chan-run10)
top         1.5%    10.5 mV   1.12%, 7.84 mV on VSS and 0.99% on VDD          166.7 mW in all, 160.3 mW of it in the
                              (top-run9)                                      eight partitions (top-run9)
=========== ======= ========= =============================================== ==========================================

The sign-off command's analysis of the top puts each partition's current at the centres of its M6 straps, which reads high, and still passes. The plan (Power grid) works out the drop by hand. Each SRAM counts at the 3 mW that the specification assumes, which is what its Liberty gives on the workload, so the SRAM power and every figure that rests on it are estimates.

Bump grid
~~~~~~~~~

The top's IR analysis assumes the bump grid below, and the chip's package must give bumps at least this dense. A coarser grid needs the IR analysis to be run again before it is accepted.

================================ ==================================================================
item                             assumption
================================ ==================================================================
bump pitch, each supply          40 um in both directions
bump rows                        at 20 um and 60 um from the block's south edge
VDD bumps                        x = 20 + 40i um
VSS bumps                        x = 40 + 40i um
M9 straps                        six of 2.0 um under every bump column of their supply, their centre
                                 lines 1.6, 4.6 and 7.6 um either side of the column's, north-south
feed points                      one at each bump on each of the four inner straps, under its 16 um pad
                                 (328 VDD and 320 VSS points for 82 and 80 bumps), as the sign-off
                                 configuration lists them; the two outer straps reach the bump through M8
current                          about 2.9 mA at each VDD bump, 166.7 mW at 0.7 V over 82 bumps (run top-run9)
================================ ==================================================================

The block has 486 M9 straps, 246 for VDD and 240 for VSS (six under each of 41 VDD and 40 VSS bump columns), and each is a supply pin.

Grids
~~~~~

The grids are built by ``flow/chan/pdn.tcl`` and ``flow/top/pdn.tcl``, with ``flow/top/pdn_release.tcl`` adding the M9 straps beyond the first of each column. The partition's M6 straps stop below the spine band, so cells in the north third draw through M5 alone, which is why the M5 straps are wide and close. The partition's M6 straps are its supply pins, and the top joins them from its M7 straps through V6 arrays of 14 cuts.

========= ===== ============================================= ===============================================
level     layer straps                                        role
========= ===== ============================================= ===============================================
partition M1,   0.018 um rails on every row                   cell rails
          M2
partition M5    0.216 um, pitch 2.16 um, north-south          feed the rails, and the SRAMs' M4 pins through
                                                              a macro grid
partition M6    0.544 um, VDD and VSS 0.096 um apart, pairs   supply pins
                at 5.4 um, east-west, in the south two thirds
                only, 18 straps
top       M1,   0.018 um rails on every row                   cell rails of the hub, channels and strips
          M2
top       M5    0.216 um, pitch 2.16 um, in the hub and the   feed the rails there
                channels only
top       M6    at the partitions' strap heights, in the hub  continue the partitions' M6 pins
                and the channels
top       M7    0.544 um, pitch 10.8 um a supply, north-      join the partitions' M6 pins and the strips'
                south, and 5.4 um over the partitions         rails
top       M8    1.9 um, pitch 5.8 um a supply, east-west, 14  mesh
                of each, out to the block's edges
top       M9    six 2.0 um straps under each bump column      supply pins of the block
========= ===== ============================================= ===============================================

A chip that places partitions without the top gives each partition's M6 straps V6 arrays at least every 5.4 um of each supply along their length. The partition's IR figure assumes a feed along every strap.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers (see `Clocks`_), at the slow corner. The top's budgets are the specification's. Minimum delays are 0.

====================================================== ========= ============ =================
top ports                                              clock     input delay  output delay
====================================================== ========= ============ =================
``ch<N>_dfi_*``                                        phy_clk   375 ps       375 ps
``ch<N>_rx0_*``, ``ch<N>_rx1_*``                       rclk      470 ps
``ch<N>_tx*``, ``ch<N>_ca_*``, ``ch<N>_dly_*``         phy_clk                420 ps
``apb_*``                                              pclk      4.5 ns       4.5 ns
====================================================== ========= ============ =================

The read data budget counts from the edge at the top's ``ch<N>_rclkL`` port rather than from the mean arrival, because the slices launch on that edge (see `Clocks`_).

A partition's budgets are those of its own sign-off configuration, for a chip team that places partitions without the top. Each is the top's budget plus the top's own path from its port to the partition pin, a port buffer and a few microns of wire, taken as 45 ps at the slow corner with derate and slew. The ``dfi_*`` inputs also allow 150 ps for the hold delay that the top adds on that path (143 ps were needed on run top-route-3). The bus has no top budget, because both ends are registers of the project, so its budgets come from the farthest partition, about 714 um from the hub, with the wire measured on the top's first routed run.

====================================== ========= ============ =================
partition ports                        clock     input delay  output delay
====================================== ========= ============ =================
``dfi_*``                              phy_clk   525 ps       420 ps
``rx0_*``, ``rx1_*``                   rclkL     515 ps
``tx*``, ``ca_*``, ``dly_*``           phy_clk                465 ps
``bc_*``                               phy_clk   620 ps
``cl_*``                               phy_clk                630 ps
``scan_in*``, ``scan_out*``            phy_clk   420 ps       420 ps
====================================== ========= ============ =================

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

The minimum clock-to-output has no view yet. It must stay above the insertion of the read clock from the block's ``ch<N>_rclkL`` port to its capture flops, since the block's budget takes read data as changing no earlier than that clock edge at its flops. That insertion is 168.4 ps to the latest FIFO entry (run flat-2).

Speed grade 9600
----------------

The LPDDR5X-9600 grade of the block runs ``phy_clk`` and every ``ch<N>_rclkL`` at 1200 MHz (0.8333 ns). Its function, ports, pin order, outline, partition positions, scan chains, resets and bump grid are those above. This section gives what differs.

================================ ================ ========================
item                             8533 grade       9600 grade
================================ ================ ========================
``phy_clk``, ``ch<N>_rclkL``     1066.7 MHz       1200 MHz
``ch*_dfi_*`` in and out         375 ps           334 ps
``ch*_rx*`` in, on rclkL         470 ps           470 ps
``ch*_tx*``, ``ca_*``, ``dly_*``  420 ps out       420 ps out
``apb_*``                        4.5 ns           4.5 ns
scan ports, functional mode      375 ps           334 ps
power on the workload            166.7 mW         190.1 mW
static IR drop, top              1.12% (VSS)      1.28% (VSS), 1.14% (VDD)
================================ ================ ========================

The slices are the same parts, so their budgets stay in ps and the block takes the whole shortening of the period on those paths. The DFI budgets are scaled by the period, because the controller closes at the same clock. The partition's own budgets and the split of the broadcast and collect bus between the levels are derived in the plan (section "Speed grade 9600").

Both grades share the bump grid and the top's power grid. The grade's current is about 3.3 mA at each VDD bump, 190.2 mW at 0.7 V over 82 bumps (run top-9600-6).

The chip must see ``phy_clk`` at the grade's own latency, within 10 ps, which ``make check-clock-latency-9600`` compares with flat timing of the grade's layouts:

============== ===== ====== ========== ==========
clock          grade corner latency    tolerance
============== ===== ====== ========== ==========
``phy_clk``    9600  SS     524 ps      10 ps
``phy_clk``    9600  TT     427 ps      10 ps
``phy_clk``    9600  FF     374 ps      10 ps
============== ===== ====== ========== ==========

The latency lies within 1.1 ps of the mean arrival that flat timing measures over both levels of the grade (run flat-9600-7: 525.1, 427.8 and 374.4 ps). The latest register sees ``phy_clk`` 547.0 ps after the port at the slow corner (at most 595 ps), and the skew over all registers of both levels is 38.7 ps (at most 100 ps). The grade's read clocks reach their latest FIFO entry 5.9 ps before the earliest ``phy_clk`` register at the slow corner, well within the 40 ps of lag that the grade's crossing bound allows.

Views and limits
----------------

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds both levels from the checkout and writes each level's views from its final database into ``build/handoff/LEVEL``, where ``LEVEL`` is ``drumfish_top`` or ``drumfish_chan``. A ``manifest.txt`` beside each set names every file, the database or source it came from, the commit of the checkout and what the set rests on. ``make check-handoff`` reads every timing view back in the timer and compares it with the level's own timing at the same corner. It also times the set's netlist and SPEF with each SDC file in a timer session that loads nothing of the sign-off command, and compares the worst setup and hold slack of every port and every endpoint with the same netlist and SPEF under the level's own constraints.

The views for the chip are made after ``make signoff``, with ``make handoff HANDOFF_CHAN_SIGNOFF=build/signoff/drumfish_chan HANDOFF_TOP_SIGNOFF=build/signoff/drumfish_top``, and ``HANDOFF_ECO_CHAN_SIGNOFF``, ``HANDOFF_ECO_TOP_SIGNOFF``, ``HANDOFF_9600_CHAN_SIGNOFF`` and ``HANDOFF_9600_TOP_SIGNOFF`` naming the runs of release 1.2 and of the 9600 grade. The sets then carry the sign-off runs' parasitics, and the timing views of both levels and the SDC files are written on them. The target stops when a run read another layout. On the flow's own extraction, which the target takes otherwise, the top's arcs read up to 32 ps off on the channels west of the hub and up to 138 ps off on APB against the sign-off command's extraction. With the sign-off runs' parasitics the views of both levels give the level's own timing within 3.1 ps (run handoff-2).

=================== ============================================= ======================================================
view                files                                         serves
=================== ============================================= ======================================================
GDS                 ``LEVEL.gds``                                 the chip's layout merge, DRC and LVS. The top's GDS holds the partitions' layout.
LEF                 ``LEVEL.lef``                                 floorplan, placement and routing. Pins, obstructions of every layer in use, and M9 (top) or M6 (partition) supply pins.
Liberty             ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,    timing at SS, TT and FF, each written with one corner loaded
                    ``LEVEL_fast.lib``
clock arrivals      ``drumfish_chan_CORNER.clocks``               the partition's register clock arrivals, to balance a tree that feeds partitions
netlist             ``LEVEL.v``                                   gate-level simulation and flat timing. Without tap, fill and decoupling cells or supply pins.
SPEF                ``LEVEL_slow.spef``, ``LEVEL_typical.spef``,  flat timing with the netlists
                    ``LEVEL_fast.spef``
SDC                 ``LEVEL_func_CORNER.sdc``,                    the constraints of the functional and shift modes at each corner
                    ``LEVEL_shift_CORNER.sdc``
slices              ``slice_dq``, ``slice_strobe``,               the project's estimated slice views, in the top's set
                    ``slice_ca`` (LEF and Liberty)
=================== ============================================= ======================================================

The corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C, and ``CORNER`` in a file name is ``slow``, ``typical`` or ``fast``.

A chip-level timing run with the Liberty views must propagate its clocks, because each view gives its level's clock insertion as clock tree arcs on its clock pins, which count only on a propagated clock. It must also derate cell delays by 5% early and late, as the specification's on-chip variation asks. The views' delay and clock tree arcs are written without that derate and their setup and hold arcs with it, so the derate applies once either way. With both, the views give the level's own timing within a few ps (runs handoff-1 and handoff-2). Exceptions of the constraints with ``-through`` or ``-to`` are not carried into the views, so a path under such an exception can read tighter in a view than in the level.

The three SPEF files of a set hold the same wires, because the kit has one set of extraction rules. For flat timing, read the top's netlist and SPEF and each partition's with ``-path u_chanN``, as ``make flat-timing`` does.

The SDC files are plain SDC that any timer reads. Each is written from the level's constraints on the routed netlist of the set with the SPEF of its corner and the clock tree propagated, read as the sign-off command reads them at that corner, and then written out by the timer. Every port budget therefore counts from the clock arrival at a named register (``-reference_pin``), the one whose arrival lies nearest the mean arrival at the level's own registers at that corner (at the top, those outside the partitions, as the sign-off command counts them). The register differs from corner to corner, so each mode has a file for each corner. The mode's case analysis on ``scan_en`` and ``scan_mode`` is set outright. With ``HANDOFF_CHAN_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` the files are written on the sign-off runs' parasitics, as the SPEF files are.

The SDC files keep the driving cells of the inputs (``BUFx4_ASAP7_75t_L``), while the timing views are written without them. A timing view's arcs would carry the driver, and the chip's own driver would then be counted twice. The SDC serves to time the level alone on its netlist and SPEF, where the driving cell stands for the driver outside it that the budgets assume (for a partition, the top's port buffer), and the sign-off command times the level with the same lines. A chip-level run that times the level inside the chip uses the chip's own drivers and constraints instead of these lines.

Build and shipped views
~~~~~~~~~~~~~~~~~~~~~~~

Each top is built and signed off on the partition's views that the layout flow writes from the routed partition on its own extraction (``make views-chan``). These stay as they are, because views on other parasitics would rebuild the top on new arcs. The partition's timing views and clock arrivals that ship are written again from the same routed partition on the sign-off run's extraction of each corner, one corner a session and from the functional constraints without their driving cells, as the build views are. The abstract ships as built.

=========== ======================================= =========================== ================================================
set         top's layout built with                 top's sign-off run read     partition's timing views shipped
=========== ======================================= =========================== ================================================
release 1.1 ``build/chan/views``                    ``build/chan/views``        written on ``build/signoff/drumfish_chan``
release 1.2 ``build/chan/views`` (release 1.1's     ``build/eco/chan/views``    written on ``build/signoff/drumfish_chan_eco``
            layout, unchanged)
9600 grade  ``build/9600/chan/views``               ``build/9600/chan/views``   written on ``build/signoff/drumfish_chan_9600``
=========== ======================================= =========================== ================================================

The two extractions differ by a few ps at the partition's ports. Against the partition's own timing on the sign-off parasitics, the build views give its outputs up to 4.0 ps late at SS in release 1.1, 4.9 ps in release 1.2 and 5.1 ps at the 9600 grade (``dfi_rddata[0]``), and the shipped views are within 1.8 ps at every corner (run handoff-6). The shipped ``.clocks`` files give the mean ``phy_clk`` arrival at SS 1.7 ps earlier than the build views that the top's tree was balanced to (202.4 against 204.1 ps in release 1.1).

``make check-handoff-timing`` times each top once on its shipped set alone: the top's netlist, SPEF and SDC of one mode and corner with the partition's shipped timing view of that corner, in a timer session that loads nothing else. Every setup and hold check must be met at SS and FF in the functional and the shift mode.

=========== ====== ============= ============ ============= ============
set         mode   SS setup WNS  SS hold WNS  FF setup WNS  FF hold WNS
=========== ====== ============= ============ ============= ============
release 1.1 func   +33.9 ps      +21.0 ps     +258.6 ps     +3.3 ps
release 1.1 shift  +4,866.0 ps   +25.6 ps     +5,360.2 ps   +5.0 ps
release 1.2 func   +26.4 ps      +21.0 ps     +254.8 ps     +3.3 ps
release 1.2 shift  +4,866.0 ps   +25.6 ps     +5,360.2 ps   +5.0 ps
9600 grade  func   +9.9 ps       +16.0 ps     +213.1 ps     +1.3 ps
9600 grade  shift  +4,853.2 ps   +20.3 ps     +5,336.9 ps   +1.3 ps
=========== ====== ============= ============ ============= ============

The figures are run handoff-6's. No endpoint fails in any case. The sign-off command's own runs of the tops, on the build views, gave +32.3 ps setup and +3.3 ps hold (top-run5), +25.2 and +3.3 ps (top-eco-3) and +8.8 and +1.2 ps (top-9600-2).

Estimates
~~~~~~~~~

The following figures and views rest on assumptions, and every figure that depends on them is an estimate.

- The SRAM (``fakeram_256x64``) has a typical view only. Its timing carries a 10% derate at every corner, so every arc through an SRAM is an estimate. The SRAM cells are empty in both GDS files, because the kit's SRAM abstract comes without a layout.
- The SRAM's power is taken as 3 mW a macro, and the power and IR drop of both levels rest on it.
- The slice views are the project's own, at the slow corner only, and the minimum clock-to-output of the read data has no view.
- The top's IR analysis rests on the bump grid above.

Open items
~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure.

=================== ===================================================================================
item                figure and cause
=================== ===================================================================================
top DRC             ``tool:`` row. 2,666 markers of M4.W.3 on the windows that the command sampled (top-run4, and top-eco-2 for release 1.2), all on the partitions' via pads over the SRAMs' M4 power pins, which the top's run leaves undrawn inside each partition's GDS. The partition's own DRC passes. ``make check-nested-pins`` confirms that every marker lies on such a pin.
RC correlation      +28.6 ps on the worst 200 partition endpoints against 20 ps, 20 of them over (chan-run5), after three fits of the estimation RC and a fourth attempt on the global route's short nets and the clock nets. The largest error lies on delay-code read paths whose nets have more neighbours than the layer average, which the estimate reads fast.
=================== ===================================================================================

The hand-off views of run handoff-4 come from the layouts of chan-run5 and top-run4, with their sign-off parasitics. Release 1.2's set (``build/handoff-eco``, run handoff-eco-1) comes from the ECO partition of chan-eco-2 and the top of top-eco-2, with their sign-off parasitics; the top's layout is release 1.1's, and its timing views are written again on the ECO partition's views. The 9600 grade's set (``build/9600/handoff``, run handoff-5) comes from the layouts of chan-9600-3 and top-9600-2 with the parasitics of their release runs, and its functional SDC files are written from the grade's constraints. Run handoff-6 wrote all three sets again with the partition's timing views on the sign-off command's extraction, on a rebuild of the same layouts (release 1.1's and 1.2's DEF, netlist and SPEF equal by checksum to those of r12-ref). ``make check-handoff`` passes on each, with a largest difference of 1.0 ps in release 1.1's and 1.2's sets and 1.8 ps in the grade's, where the partition's slow view had missed by 0.1 ps in run handoff-5.
