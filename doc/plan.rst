Plan
====

drumfish-phy is the digital control and training part of a 128-bit LPDDR5X-8533 PHY on ASAP7. The interface has eight x16 channels. Each channel has one partition, ``drumfish_chan``, which is hardened once and placed eight times. The shared top, ``drumfish_top``, holds the eight partitions (``u_chan0`` to ``u_chan7``), the APB3 register slave, the training sequencer, the periodic-calibration timers and the broadcast and collect bus to the partitions. The analog byte and CA slices stand south of each partition, outside the top's die, and the memory controller stands north of it. The behaviour at the ports and registers is specified in the interface specification (``doc/interface.rst``). This document gives the structure, the floorplans, the clocking and the derivation of the sizes and margins.

Figures marked as estimates rest on the plan's cell counts, on the SRAM's typical-only view or on the project's own slice views. A measured figure names the run that gave it, and the run table in ``runs/`` keeps its record.

RTL freeze
----------

The RTL of both levels is frozen at commit a0793f3. The sign-off runs of both levels (chan-run3, top-run1), the benches and the second review had called for their changes by then: the capture reset as a request, code loads in drained windows, one acknowledge wire per partition and the APB side's view of short ``phy_rst_n`` pulses. The partition's south pin order, set in ``flow/chan/pins.tcl`` in slice order, freezes with it. A later RTL change needs a reason from a report, a review or a failing test, and its record in ``runs/``. Release 1.5 changes the RTL of both levels for five faults found at the ports (`Release 1.5: port faults`_).

Levels
------

============== ========================================= ============== ======= =========== ==============
level          content                                   cells          SRAMs   layers      scan chains
============== ========================================= ============== ======= =========== ==============
drumfish_chan  one channel: read and write datapaths,    about 22,000   4       M1 to M6    4
               delay-code registers, training datapath
               and FSM, bus endpoint, DFI control
drumfish_top   eight partitions, APB3 slave, register    about 5,000    32 in   M1 to M7,   2 own, 34 in
               file, bus master, training sequencer,     own            all     M8 and M9   all
               timers, interrupt                                                for power
============== ========================================= ============== ======= =========== ==============

The requirements estimate 24,000 cells for a partition and 13,000 for the top's own logic. Synthesis counted about 22,000 (see `Units`_) and about 5,000 (see `Row and die`_), and the planned sizes are corrected to these figures. Nothing is added to reach the estimates. The requirements' 205,000 placed cells rest on the estimates as well. As routed, a partition holds 25,908 cells with its clock tree and repair buffers, not counting tap, fill and decoupling cells (run chan-run1), and the top placed 19,030 of its own with its port buffers (run top-place-first).

Each partition is one copy of the same layout. At the top it is timed by its own Liberty views and fed by its own LEF abstract, so the flat timing across both levels is checked by the project's own script.

Function taken from the reference documents
-------------------------------------------

The training function follows three published descriptions of DDR PHY calibration.

- Strobe centring. The read and write eyes are found by sweeping a delay line over a known pattern, finding the edges of the passing region and placing the strobe at its centre, as a step relative to the delay-locked tap grid, so that the delay line keeps its voltage and temperature tracking (*Overcoming DDR-2-interface challenges*, section "Phase-shifting techniques"). The partition sweeps 128 codes, counts errors per pin and code in SRAM, and takes the centre of the longest passing run.
- Gate training. The strobe receiver is enabled only around the expected read data, and its position is found with reads of a deterministic pattern over the possible latencies (*The Love/Hate Relationship with DDR SDRAM Controllers*, section "Keep the DRAMs Simple, Put Complexity in the Controller"). The partition's offset step measures the latency of each lane directly from the first valid burst, so no sweep over latencies is needed, and the read gate (``txL_rden`` and strobe line 4) follows it.
- Delay-line codes. A calibrated delay line is swept from its minimum to its maximum code, set to the middle of the passing region, and recalibrated periodically because it does not track voltage and temperature by itself (*The Love/Hate Relationship with DDR SDRAM Controllers*, section "The DDR PHY - More Than Just I/Os"). Here a code is a tap of a delay line locked to one CK period (1024 taps), and drift tracking from the DRAM's WCK-to-DQ oscillator count with a retrain timer at the top takes the place of that recalibration.

The floorplans place the slice drivers in the order of the block's pins and bring the clock in at the middle of the top (*DDR IP Hardening - Overview & Advance Tips*, section "Floorplanning Guidelines"). A scan chain that crosses from one clock domain to another does so through a lock-up latch (*Practical Design and Implementation of a Configurable DDR2 PHY*, section "DFT").

Partition
---------

Units
~~~~~

================================================ ============== ====================
unit                                             clock          cells (estimate)
================================================ ============== ====================
read capture FIFO, per lane                      rclkL, phy_clk 2 x 1,400 at depth 8
read DBI decode and latency alignment, per lane  phy_clk        2 x 700
write path, per lane                             phy_clk        2 x 1,400
CA path                                          phy_clk        500
delay-code registers                             phy_clk        2,400
training datapath, per lane                      phy_clk        2 x 3,000
lane training FSM and training command generator phy_clk        1,500
bus endpoint and register map                    phy_clk        2,300
DFI control                                      phy_clk        800
wrappers (SRAM, clock gate, synchronizers)       all            200
================================================ ============== ====================

The estimates add up to about 21,000 cells, against the 24,000 of the requirements. ``RD_FIFO_DEPTH`` is set between its least depth (see `Read FIFO depth`_) and 12, to come nearest 24,000, and a count that is still short corrects the planned size. Nothing is added to reach a size.

=========== ======= ========= =================
depth       cells   registers cell area (um2)
=========== ======= ========= =================
8           20,710  6,874     3,328
12          21,816  7,472     3,548
=========== ======= ========= =================

The first synthesis (run chan-synth-fifo-depth) gave the counts above. No depth in the range reaches 24,000 cells, so ``RD_FIFO_DEPTH`` is 12, the nearest, and the partition's planned size is corrected to about 22,000 cells. The cell area counts plain flops, before the scan swap.

The command ordering and the DRAM protocol belong to the memory controller. The partition keeps the order of the DFI stream only.

Read pipeline
~~~~~~~~~~~~~

Read data is written into the FIFO at ``rclkL`` edge 0. The table counts ``phy_clk`` edges from that write at the minimum trained offset of 2 and ``RD_ALIGN`` of 0.

==================== ========= =========================================
register             clock     loads at
==================== ========= =========================================
FIFO entry           rclkL     rclk edge 0
read register        phy_clk   edge k = 2
DBI decode           phy_clk   edge 3
alignment            phy_clk   edge 4 (plus ``RD_ALIGN``)
DFI output           phy_clk   edge 5
==================== ========= =========================================

The DFI output register loads 5 ``phy_clk`` edges after edge 0, plus less than one cycle of phase between the two clocks. This meets the limit of 6 cycles from the partition's input to its DFI output with no spare stage, so no stage may be added on this path. After a restart in which the synchronizer takes one more edge, k is 3, but that only happens when the phase is within the synchronizer's window of a ``phy_clk`` edge, so the time from the write to the DFI output stays under 6 cycles.

Error accumulation
~~~~~~~~~~~~~~~~~~

Each code step reads the error word of its code, registers it, adds the step's counts with saturation at 127 and writes the word back two cycles after the read. Code steps are at least 8 cycles apart and the FSM holds the SRAM for the write, so a step never reads a word whose write is still pending, and no bypass is built. The first pass of a sweep writes each word without reading it, because the SRAM's contents are undefined after power-up and after any reset.

Read FIFO depth
~~~~~~~~~~~~~~~

The depth ``D`` sets the range of trained read offsets, and with it the spread of read timing that a lane tolerates. That spread is the difference between the lanes' arrival (tDQSCK and the WCK-to-DQ output timing over voltage and temperature, package and board skew) counted in whole ``phy_clk`` cycles. The throughput does not depend on the depth.

An entry is written at ``rclkL`` edge 0 and written again at edge ``D``. The read register loads it at the k-th ``phy_clk`` edge after its write. The entries that one lane holds at that moment are counted as follows.

======================== ======= ==================================================================
term                     entries reason
======================== ======= ==================================================================
minimum offset           2       the read register loads at least one period after the write, which the crossing bound relies on
spread S                 S       the earliest lane is read S cycles later than the latest, which has offset 2
restart uncertainty      1       after a restart k is ``RD_OFFSET`` or ``RD_OFFSET`` + 1, set by the phase and the marker's synchronizer
drift margin             1       the lane's read timing is taken to move by at most one period between two offset trainings
spare entry              1       the entry that is being written while the oldest one is read
======================== ======= ==================================================================

The least depth is therefore ``D = S + 5``, and a depth tolerates a spread of ``S = D - 5`` cycles. The largest offset that training writes is ``D - 1``, which is the cap of ``RD_OFFSET``. An offset between ``D - 2`` and ``D - 1`` runs without the restart and drift allowances, and training refuses any larger one (``UNREACH`` bit 31).

============= ================ ================== ================ ================================
depth         offset cap       spread tolerated   spread (ns)      FIFO cells, both lanes (est.)
============= ================ ================== ================ ================================
6             5                1 cycle            0.94             2,200
7             6                2 cycles           1.88             2,500
8             7                3 cycles           2.81             2,800
9             8                4 cycles           3.75             3,100
10            9                5 cycles           4.69             3,400
11            10               6 cycles           5.63             3,700
12 (chosen)   11               7 cycles           6.56             4,000
============= ================ ================== ================ ================================

Each entry was estimated at about 150 cells a lane (73 flops, their share of the clock gates and of the read multiplexer). The first synthesis measured about 140 a lane, from the 1,106 cells between depths 8 and 12 (run chan-synth-fifo-depth). The depth is 12, which is the default of the RTL parameter, so a lane tolerates a spread of 7 cycles and trains offsets from 2 to 11. A spread of less than one cycle between the two lanes of one channel would need only depth 6. The drift margin of one period is the plan's assumption, and the retrain interval must keep it true.

The drift margin is counted above the trained offsets. Below them, the lane at the minimum offset of 2 has no whole-cycle allowance, because the 6-cycle limit leaves no spare stage. If that lane's read timing moves later by more than the 80 ps that the crossing bound keeps for drift (see `Clocks`_), its data can be read before it has settled. The offset step therefore reruns at every full retrain, and ``RETRAIN_INTERVAL`` must be set short enough for the DRAM's rate of drift.

Memories
~~~~~~~~

================== ================ ===============================================================
instance           macro            use
================== ================ ===============================================================
``u_pat0, u_pat1`` fakeram_256x64   256 ``phy_clk`` cycles of DQ pattern for the lane
``u_err0, u_err1`` fakeram_256x64   per-pin 7-bit error counts, words 0 to 127 for read codes and 128 to 255 for write codes
================== ================ ===============================================================

Each macro is reached only through ``sram_256x64``. The kit's simulation model ORs a write into the old word, so the project's own model (``models/fakeram_256x64.v``), in which a write replaces the word as the Liberty describes, is named as the macro's model at both levels. The macro ships a typical view only. Its timing therefore carries a 10% derate at every corner, and figures that rest on it are estimates. Its inputs need about 50 ps of hold at every corner. The clock tree therefore feeds each SRAM's clock pin from the register tree three levels above the leaf buffer nearest it, so the SRAM is clocked ahead of the registers that drive its inputs. The routed partition has no hold buffer on an SRAM input (run chan-run1). Power and IR drop count 3 mW for each macro.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

================================ ========= ========= =========================================================
clock                            level     period    source
================================ ========= ========= =========================================================
``phy_clk``                      both      0.9375 ns CK (data rate / 8), at the top's north edge above the hub
``rclk0``, ``rclk1``             partition 0.9375 ns each lane's strobe slice, unknown but fixed phase
``ch<N>_rclk0``, ``ch<N>_rclk1`` top       0.9375 ns the same clocks at the top's south edge
``pclk``                         top       10 ns     APB, asynchronous
================================ ========= ========= =========================================================

``rclkL`` is mesochronous to ``phy_clk`` and is timed as asynchronous. Only the FIFO entries, the write pointer, the restart marker and the first stages of crossings into ``rclkL`` are on it. Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups. The FIFO data bound is one ``phy_clk`` period less the read register's setup (25 ps), the lag of ``rclkL`` at the entries and marker behind ``phy_clk`` at the partition's registers, and 80 ps that a lane at the minimum offset keeps for drift. The bound is 812.5 ps, and the minimum offset of 2 relies on it.

The lag was first taken as 100 ps. Flat timing measures it on the built trees of both levels, each tree counted from the partition's own clock pin, with the earliest ``phy_clk`` register of the partition standing in for the read registers. The latest FIFO entry trails that register by -32.8 ps at SS, -19.9 ps at TT and -10.8 ps at FF, so the entries are clocked first (run flat-3, on the sign-off runs chan-run5 and top-run4; every flat timing run measures it again). The bound allows 20 ps, and flat timing fails when a rebuilt tree lags by more, as it does on a partition SPEF whose ``rclk0`` pin wire is 16 times heavier (``make flat-lag-fails``). At the minimum offset of 2 the read register loads at the second ``phy_clk`` edge after the write, at least one period after it in the worst phase that training accepts. The data therefore settles within the bound, 125 ps before that edge: 25 ps for setup, 20 ps for the lag and 80 ps for drift, so the minimum offset of 2 holds.

Resets
~~~~~~

==================== ========== ============================================================================
reset                level      scope
==================== ========== ============================================================================
``phy_rst_n``        both       every ``phy_clk`` register of the top and all partitions, and both capture domains
``presetn``          top        the APB slave's ``pclk`` side, ``IRQ_STATUS`` and ``IRQ_ENABLE``
``CTRL.cap_rstL``    partition  lane L's capture domain alone
==================== ========== ============================================================================

Every reset is asserted asynchronously and released through a ``reset_sync`` in its own domain. The logic resets synchronously, because no ASAP7 scan flop has an asynchronous reset. What each reset does at the ports is given in the interface specification.

Modes
~~~~~

======== ======================================================================================
mode     conditions
======== ======================================================================================
func     ``scan_en`` = 0, ``scan_mode`` = 0, clocks as above
shift    ``scan_en`` = 1, ``scan_mode`` = 1, every clock at 100 MHz from its own port
======== ======================================================================================

Every register bank that loads on an enable sits behind a ``clock_gate``, whose test enable is ``scan_en``. The FIFO entries are gated one entry a gate.

Partition floorplan
-------------------

Outline
~~~~~~~

The outline follows from the cell and macro area at a utilization of 52% and an aspect ratio of 2.6:1, long side east-west. The floorplan script computes it from the synthesized netlist, with plain flops counted at the size of their scan twins because the swap follows the floorplan. The table gives the estimate beside the synthesized figures of the routed partition (run chan-run1).

=========================================== ========================== ==========================
item                                        estimate                   synthesized
=========================================== ========================== ==========================
cells                                       24,000                     21,719
flops                                       6,000 x 0.36 um2           7,472
standard cells, flops at their scan size    4,000 um2                  about 4,090 um2
4 SRAMs x 16.72 um x 42 um                  2,809 um2                  2,809 um2
total                                       6,809 um2                  about 6,900 um2
core area at 52%                            13,094 um2                 about 13,270 um2
core                                        184 x 71 um, 263 rows      185.65 x 71.55 um, 265 rows
outline, core margin 1.08 um                186.2 x 73.2 um            187.81 x 73.71 um
=========================================== ========================== ==========================

For the estimate, the height is the square root of 13,094 / 2.6, which is 71.0 um, and the width 2.6 times that. The synthesized core, snapped to sites and to rows of 0.27 um, is 13,283 um2, which is 52.0% and about 2.6:1. The first placement (run chan-place-first) read the netlist of 21,816 cells and came out one site wider, 185.71 um.

The outline froze with the RTL at a core of 186.03 by 71.55 um (188.19 by 73.71 um with the margin, 13,871 um2), the size that this computation gave the frozen netlist. The flow settings hold it as ``CHAN_CORE_WIDTH`` and ``CHAN_CORE_HEIGHT``, so that a change to the flow's estimates, which moves synthesis by some tens of cells, leaves the outline, the abstract and the top's floorplan unchanged. The floorplan check still holds the utilization at start within 2 points of 52%.

Regions
~~~~~~~

::

   north: DFI over each lane's datapath, phy_clk, bus, scan
   +------------------------------------------------------------------------------+
   | edge find, drift  |  DFI registers, bus, registers, FSM  | edge find, drift  |  north third,
   |...................|                                      |...................|  no partition M6
   | [pat0][trn0][err0]| lane 0 datapath | CA |lane 1 datapath| [err1][trn1][pat1]|
   |    SRAM group     |                 |    |               |    SRAM group     |
   | FIFO, write output and active code registers, in slice order                 |
   +------------------------------------------------------------------------------+
   south: lane 0 slices (rclk0)        CA slice        lane 1 slices (rclk1)

============================ ==================================================================================
region                       content
============================ ==================================================================================
SRAM group, each lane        the lane's two SRAMs at its outer end, unrotated or mirrored about Y, pins facing each other across a channel of about 22 um
SRAM channel                 the SRAM-side registers, the hold buffers on the SRAM inputs, compare and error accumulation
above each SRAM group        edge find, centring and drift tracking
south band, 15 um            FIFOs, write output registers and active code registers, each under its slice
north band                   DFI registers
centre                       the lanes' read, write and CA datapaths, registers, FSM and bus endpoint
============================ ==================================================================================

Of a lane's 3,000 training cells, about 1,800 (the SRAM-side registers, compare and accumulation) stand in the channel, with room beside them for about 740 hold buffers on the SRAM inputs. That is about 350 um2 of cells on about 750 um2 of rows inside the macros' halos (19 by 39.4 um), or 47% at the estimate. The channel must stay under 65%.

================================ ==================== ===================================
region                           utilization (est.)   after placement (chan-place-first)
================================ ==================== ===================================
SRAM channel, lane 0 / lane 1    47%                  52.2 / 47.9%
south band                                            56.3%
centre                                                53.3%
north band                                            22.3%
================================ ==================== ===================================

The routed partition needs none of these hold buffers, because each SRAM is clocked ahead of the registers that drive its inputs (see `Memories`_). The north-south buses pass the SRAM groups on M5, which the macros leave free.

Pins
~~~~

Signals and supplies of the partition use M1 to M6. Pins stand on M5 at a whole number of tracks (0.048 um), at least three tracks apart, one row on each edge.

- South edge. The slice ports stand in slice order from west to east, each slice's bits in the order of the slice's LEF: lane 0 (DQ0 to DQ7, DMI0, strobe slice with ``rclk0``), the CA slice, lane 1 (DQ8 to DQ15, DMI1, strobe slice with ``rclk1``). This is 923 pins at a pitch of 0.192 um. ``flow/chan/pins.tcl`` holds the exact order, and it freezes at RTL freeze.
- North edge. Each lane's DFI data stands above the lane, grouped by DQ pin as the slices are. Commands, handshakes, the bus, ``phy_clk``, ``phy_rst_n`` and scan take the middle.

Layers and power
~~~~~~~~~~~~~~~~

The north third of the outline's height (24.57 um of 73.71 um) carries no partition M6, because the top routes its spine there, close to the north pins that it drops to. The partition's LEF abstract must show that band free of M6. The SRAMs stand mostly below it, so their supply reaches M6 straps within a few microns.

M1 and M2 follow the rails. M5 straps run north-south, and M6 straps east-west in the south two thirds only. The M6 straps are the partition's supply pins. Cells in the north third draw through M5 alone, so the M5 straps are wide and close. The SRAM pins on M4 join M5 straps in a macro grid dense enough to carry 3 mW a macro within the partition's share of the IR drop. The routed partition drops 0.29% (2.0 mV) against that share of 0.5% (run chan-run1).

Top floorplan
-------------

Row and die
~~~~~~~~~~~

The eight partitions stand in one row, ``u_chan0`` to ``u_chan3`` west of the hub and ``u_chan4`` to ``u_chan7`` east of it, each in R0 with its slices below it. Plain channels of at most 12 um separate them, and one more stands at each end of the row, so there are ten. APB enters at the south end of the west edge and runs to the hub in the south strip. The hub holds the top's own logic at 52% of its synthesized area. Strips of 13 rows (3.5 um) along the north and south edges hold the top's port buffers, inside a core margin of 0.54 um.

The table gives the estimate beside the first placement of the top (run top-place-first), which used the partition's outline of the first placement (187.87 by 73.71 um).

=================== ====================================== ====================================
item                estimate                               first placement (top-place-first)
=================== ====================================== ====================================
top's own cells     13,000                                 4,887, then 5,022 with the collect stages
hub area            13,000 x 0.167 um2 / 0.52 = 4,173 um2  about 850 um2 / 0.52 = about 1,650 um2
hub                 about 59 by 71 um                      22.46 by 73.71 um
width, partitions   8 x 186.2 = 1,490 um                   8 x 187.87 = 1,503 um
width, channels     8 x 10 um = 80 um                      10 of 10.3 to 10.4 um, about 104 um
die width           about 1,630 um                         1,630.1 um
die height          73.2 um and two strips, about 80 um    73.71 um, two strips and margins, 81.8 um
=================== ====================================== ====================================

.. image:: images/top_routed.png
   :width: 700
   :alt: routed top: eight partitions in one row with the hub in the middle, under the M9 supply straps

.. image:: images/top_routed_hub.png
   :width: 700
   :alt: routed top around the hub: the hub's cells between two partitions, under the M9 supply straps

The pictures show the routed top with its M9 straps, whole and around the hub (``flow/top/image.tcl``, from the top's final DEF of the run named in the README's targets table).

The hub is 22.5 um wide rather than 59 um because the top's own logic synthesized to about 5,000 cells, not 13,000. Its cells placed at 53.2% of its rows (run top-place-first). The partitions stand on a grid of 0.432 um, which is whole sites and whole M5 tracks, so the channels come out between 10.3 and 10.4 um. These sizes move with the partition's outline.

Spine band
~~~~~~~~~~

The broadcast bus, the collect returns and each partition's ``cl_status`` run east and west from the hub in the north third of the partitions on M6, and drop to each partition's north pins on M7. The band is 73.71 / 3 = 24.57 um tall, which holds 383 M6 tracks at a pitch of 0.064 um, or 344 after the router's 10% adjustment (the estimated height of 71 um gave 369 and 332). M6 keeps a smaller reserve than the other layers because no pin of a cell or a partition stands on it at the top. ``phy_rst_n``, ``scan_en`` and ``scan_mode`` run in the north strip, outside the band, and APB, ``pclk`` and ``presetn`` in the south strip.

Each segment of the band carries the broadcast bus (``bc_write``, ``bc_addr``, ``bc_wdata``, 45 wires), a ``bc_sel`` for each partition still ahead, one collect return ORed from the partitions on that side (``cl_ack`` and ``cl_rdata``, 33 wires) and 8 ``cl_status`` wires for each partition still ahead. Each side's collect return is one chain of OR stages, with one stage fenced at the north end of each of the three channels between that side's partitions. The first stage joins the returns of the two outermost partitions, and each later stage adds the return of the next partition inwards. The east side is the mirror of the west. The table gives the estimated wires of each segment and the count of the top's first placement (run top-place-first) on each side.

================== ========= ======== ======== =========== ========= ============ ============ ==========
segment over       broadcast selects  collect  cl_status   estimate  placed, west placed, east usable
================== ========= ======== ======== =========== ========= ============ ============ ==========
u_chan3, u_chan4   45        4        33       32          114       139 (40%)    146 (42%)    344
u_chan2, u_chan5   45        3        33       24          105       130 (38%)    137 (40%)    344
u_chan1, u_chan6   45        2        33       16          96        121 (35%)    128 (37%)    344
u_chan0, u_chan7   45        1        33       8           87        87 (25%)     87 (25%)     344
================== ========= ======== ======== =========== ========= ============ ============ ==========

Over ``u_chan1`` to ``u_chan6`` the counts at placement are higher than the estimate, because the estimate counts only the chain and leaves out the partition's own return, which runs from its north pins back to the stage in the channel on its outer side, over part of the partition. The worst segment uses 42% of the usable tracks. The global route of the top counts every band segment against its capacity again, and the CI floorplan check holds the partition's abstract free of M6 in the band.

North strip
~~~~~~~~~~~

The north strip holds the DFI port buffers, the phy_clk trunk and the bus repeaters that stand over each partition's bus pins, three rows deep from 1 um above the partitions and spread along the pins so that their drops to the band reach many M7 tracks. The trunk runs 2.6 um above the partitions, clear of these blocks. Its horizontal tracks carry the trunk and the wires between these repeaters and the collect stages. Its M6 also loses a track at each M7 supply strap to the stacks that feed the strip's rails. With APB in this strip as well, the top's global route ended with 164 tracks of overflow there (run top-run3, record top-overflow-1), so APB runs in the south strip, whose horizontal tracks the slices' upright drops leave free.

The bus is registered at the hub and at each partition. The farthest partition pins are about 710 um from the hub's bus registers: three and a half partitions (658 um), four channels (41 um) and about 11 um inside the hub. The budgets below were derived for 714 um and still cover it.

Power grid
~~~~~~~~~~

The bumps feed M9. M9, M8 and M7 form the top's mesh, which reaches each partition through V6 arrays on the partition's M6 straps, which are its supply pins. The hub and the channels have their own M1, M2, M5 and M6 grid under the mesh. The table gives the grid of both levels, with the grid before the redesign in parentheses.

===== ============================================================ ===================================================================
layer partition                                                    top
===== ============================================================ ===================================================================
M1-M2 rails, 0.018 um                                              rails in the hub, channels and strips
M5    0.216 um at 2.16 um a rail, north-south                      the same in the hub and channels, none over the partitions
M6    0.544 (0.288) um, VDD and VSS 0.096 um apart, pairs at 5.4   the same lines in the hub and channels
      um, south two thirds only
M7    none                                                         0.544 um at 10.8 um a rail, and at 5.4 um (10.8 um) over the
                                                                   partitions
M8    none                                                         1.6 um at 5.4 um (10.8 um) a rail, east-west
M9    none                                                         two straps of 2.0 um (one of 1.6 um) over each bump column
===== ============================================================ ===================================================================

Drop through the grid
^^^^^^^^^^^^^^^^^^^^^

The drop is worked out by hand from the kit's resistances: 0.38 ohm a square on M6, 0.401 on M7 to M9, and 8.2 ohm a V6 cut. A partition draws 20.3 mW on the workload (run chan-pwr-1), which is 29.0 mA on each rail at 0.7 V, or 3.2 mA on each of its nine straps of a rail. Of it, 12.0 mW is its four SRAMs, each at the 3 mW that the requirements assume. That is what the SRAM's Liberty gives on the workload (2.998 mW), so the sign-off configuration adds no macro power of its own. A V6 array on a 0.288 um strap has 6 cuts and one on a 0.544 um strap 14.

The partition's cells draw their current all along each strap, through the partition's M5 straps. Between two V6 arrays of its supply a distance p apart, a strap of width w then drops (I/L) p\ :sup:`2`/8 times 0.38/w, with I/L = 3.2 mA over 186 um. Each array carries I p/L. The M8 straps carry each column's current sideways to the M9 straps 40 um apart, an even load of 29.0 mA over the partition's 188 um, so they drop (29.0 mA/188 um) 40\ :sup:`2`/8 times 0.401/W\ :sub:`8`, with W\ :sub:`8` the M8 width of a rail over the die's height. M9 carries the current north and south from the two bump rows. Its worst span is the 21.8 um between the north row and the die's edge, which carries its share of a 40 um column's current (5.9 mA of the top's 241 mA) as an even load, and drops half of that share times the span's resistance.

The sign-off command's analysis does not draw it so. It puts each strap's share at the strap's centre, so that all nine shares of a rail enter at the partition's centre line. Each share then runs sideways along M6 to the two nearest V6 arrays of its supply, d\ :sub:`1` and d\ :sub:`2` away, and drops 3.2 mA times 0.38/w times d\ :sub:`1`\ d\ :sub:`2`/(d\ :sub:`1` + d\ :sub:`2`). The nearer array carries most of it. The two M7 straps there carry nearly all of the partition's 29.0 mA to M8, and M8 carries it sideways to the two M9 straps, e\ :sub:`1` and e\ :sub:`2` away, which drops 29.0 mA times 0.401/W\ :sub:`8` times e\ :sub:`1`\ e\ :sub:`2`/40 um. The distances differ from partition to partition, since the partitions' pitch of 198.288 um is no multiple of the M7 pitch or the bump pitch.

The table gives both ways for the grid before and after the redesign, in mV, with the feed at the bumps, for the worst partition (``u_chan5`` before and ``u_chan6`` after, in the command's way).

=============== =============== =============== =============== ===============
term            cells, before   cells, after    command, before command, after
=============== =============== =============== =============== ===============
M6 sideways     0.34            0.04            10.6            3.0
V6              0.25            0.06            2.8             1.1
M7              0.24            0.03            2.7             0.6
M8              1.10            0.51            8.0             4.1
M9 from bumps   4.31            1.72            15.8            6.0
total           6.2 (0.89%)     2.4 (0.34%)     39.9 (5.70%)    14.8 (2.11%)
=============== =============== =============== =============== ===============

Drawn as the cells draw it, the grid before the redesign already dropped less than 1.5%, and the M9 span from the bumps was its largest term. Drawn as the command draws it, the partition's current crowds onto one M6 strap segment, one V6 array, two M7 straps and the M8 straps at one point. The redesign widens the partition's straps to the layer's widest table width, halves the M7 pitch over the partitions and the M8 pitch, and doubles the M9 under each bump. Each change lowers the drop in both ways. The north third of the partition keeps no M6, and the strips above and below the partitions keep the mesh's M7 pitch, so their stacks between M2 and M7 do not double. The cost is 72 of the partition's M6 tracks in its south two thirds (about 11%).

The sign-off command's own figures follow the hand figures, about 30% below them, because its current also spreads to straps beyond the nearest ones. Fed at the bumps, the redesigned grid reads 1.31% on VDD and 1.48% on VSS, within the top's 1.5%, on the layouts of release 1.0 (run top-pwr-1) and of release 1.1 (run top-run4) alike. Release 1.0 counted each SRAM twice (6 mW), at which the grid read 2.08% and 2.35% (run top-run3), and the grid before the redesign 7.13% and 6.56% (record power-count-1 and the record of runs top-grid). Both grades now use the six-strap grid C of `Top grid at the grade`_, on which release 1.1's top reads 1.12% on VSS and 0.99% on VDD (run top-run9).

Clock trees
-----------

phy_clk
~~~~~~~

``phy_clk`` enters at the middle of the north edge, above the hub. A balanced trunk reaches each partition's ``phy_clk`` pin and the root of the hub's own tree. The hub's tree is about 150 ps, so it is delayed by about 100 ps to match the partitions' insertion. The limits are 100 ps of skew over all registers of both levels and 595 ps of insertion from the top's port, at the slow corner. The shares below are the plan's estimates, with the figures measured by flat timing of both levels (run flat-1) beside them.

=============================================== ================ ============================== ==============================
part                                            insertion        skew share                     measured (flat-1, SS)
=============================================== ================ ============================== ==============================
trunk, top port to partition pins and hub root  about 250 ps     30 ps                          about 320 ps, 5.5 ps between pins
partition tree                                  about 250 ps     50 ps                          220 ps mean (chan-run3), 36.8 ps skew
hub tree, delayed to match                      about 250 ps     within the partition's window  hub mean 2.7 ps after the partitions'
spread between the levels over corners                           20 ps
total                                           about 500 ps     100 ps                         536.4 ps mean, 568.6 ps latest, 67.0 ps
limit                                           595 ps           100 ps
=============================================== ================ ============================== ==============================

The 95 ps left below the insertion limit covers the slow corner's growth of the trunk. The partition's trees are built from LVT BUFx8 to BUFx24, and the clock slew is 38.6 ps at the typical corner (run chan-run1). The project's flat timing script measures skew and insertion over both levels together, since the top's own figures count only its own registers.

rclk
~~~~

Each ``ch<N>_rclkL`` port stands on the south edge under its lane's strobe slice. It passes one port buffer (about 45 ps) to the partition's ``rclkL`` pin, and the partition's tree reaches the lane's FIFO entries, write pointer, restart marker and capture reset synchronizer in the south band (889 flops at depth 12, gated one entry a gate). The routed partition's trees measure 167 ps for ``rclk0`` and 160 ps for ``rclk1`` (run chan-run1), so the insertion from the top's port is about 210 ps against the limit of 595 ps. The slices' minimum clock-to-output (200 ps, see `Slice views`_) must stay above this insertion less the delay of the read data's own port buffer, because the budgets take the read data as changing no earlier than the clock edge at the FIFO entries.

Port budgets
------------

The top's budgets are those of the requirements and count from the mean clock arrival at the registers. A partition's budget is the top's budget plus the top's own delay between its port and the partition pin, a port buffer and a few microns of wire. That is about 30 ps for a BUFx4 at the slow corner with 3 fF, and 45 ps with derate and input slew. The minimum delays are 0 at both levels. The top's path to a ``dfi_*`` input also carries hold delay. The controller's launch is taken at the mean arrival and timed early, while the partition captures late behind some 530 ps of insertion, and the top's analysis credits no common clock path across the partition's edge. The routed top needed up to 143 ps on that path at the slow corner (run top-route-third), so the partition's ``dfi_*`` input budget allows 150 ps for it. The read data budget counts from the edge at the top's ``ch<N>_rclkL`` port rather than from the mean arrival at the FIFO entries, because the strobe slice's ``rclk_out`` reaches the lane's slices and that port together (see the integration notes), so the slices launch on the port's edge.

============================== ================ ======================== ==================
ports                          top budget       top's path to the pin    partition budget
============================== ================ ======================== ==================
``dfi_*`` in                   375 ps           150 ps                   525 ps
``dfi_*`` out                  375 ps           45 ps                    420 ps
``rx0_*``, ``rx1_*`` in        470 ps on rclkL  45 ps                    515 ps
``tx*``, ``ca_*``, ``dly_*``   420 ps out       45 ps                    465 ps
``apb_*`` in and out           4.5 ns           (top only)
============================== ================ ======================== ==================

The bus ports have no top budget, because both ends are registers of the project. Their budgets come from the farthest partition.

================ ==================================================================== ==================
ports            terms                                                                partition budget
================ ==================================================================== ==================
``bc_*`` in      hub register clock-to-output 70 ps, 714 um of repeated wire 300 ps,  470 ps
                 skew between hub and partition 100 ps
``cl_*`` out     714 um of repeated wire 300 ps, OR gates of the collect return       480 ps
                 60 ps, hub setup 20 ps, skew 100 ps
================ ==================================================================== ==================

Every figure in the two tables beside the requirements' budgets is an estimate. The top's placement and clock tree runs measure its port-to-pin delays and the bus wire, and the partition's configuration takes the measured figures from then on. At the top's first placement the worst collect path missed by 0.6 ps and the broadcast bus to ``u_chan0`` and ``u_chan7`` by 40.6 ps, both timed with the average wire RC although the bus routes on M6 (run top-place-first). Both are open.

Slice views
-----------

The byte and CA slices are black boxes of the chip, outside the top's die. The project's own views of them, ``views/slice_dq``, ``views/slice_strobe`` and ``views/slice_ca`` (LEF and Liberty), are estimates written by ``scripts/make_slice_views.py`` for integration and for the budgets. ``scripts/check_slice_views.py`` checks that the LEF and Liberty pins and directions agree with each other and with the partition's south ports. A DMI slice uses the DQ slice's macro.

Size
~~~~

Pins face north on M5 (0.024 um wide, 0.24 um long), one every 0.192 um, in the order of the pin tables of the integration notes. The width is the pin count times the pitch. The height of 40 um is a placeholder for the slice layout, which sets it, and nothing in either level depends on it.

============ =============================================== ===== =========== ============
macro        pins                                            count size (um)   in a channel
============ =============================================== ===== =========== ============
slice_dq     36 signals, ``phy_clk``, ``rclk``               38    7.296 x 40  18
slice_strobe 75 signals, ``rclk_out``, ``rclk``, ``phy_clk`` 78    14.976 x 40 2
slice_ca     123 signals, ``phy_clk``                        124   23.808 x 40 1
============ =============================================== ===== =========== ============

One channel's row of 21 slices is 185.1 um wide. It stands under the partition, within the 196 um pitch of the partitions in the top's row.

Beside the partition's south ports the slices have clock pins of their own. Every slice has ``phy_clk``, fed by the chip. The strobe slice drives ``rclk_out``, which is the lane's read clock and reaches the top's ``ch<N>_rclkL`` port, and every slice of the lane, the strobe slice included, takes that clock back at its ``rclk`` pin and launches its read data on it.

Timing
~~~~~~

The views are for the slow corner (0.63 V, 100 C) in ps. They rest on the top's budgets less an allowance of 20 ps for the chip's wire between the top's port and the slice pin and for the difference between the slice's clock and the mean clock arrival at the port registers.

========================================== ============================= ===========================
arc                                        view                          top budget it rests on
========================================== ============================= ===========================
setup of every slice input to ``phy_clk``   400 ps                        420 ps output delay
hold of every slice input to ``phy_clk``    -20 ps                        0 ps minimum output delay
clock-to-output of read data from ``rclk``  450 ps                        470 ps input delay
minimum clock-to-output of read data        200 ps (no view yet)          0 ps minimum input delay
========================================== ============================= ===========================

The views hold the slow figures only. A chip-level hold analysis needs a fast view with the minimum clock-to-output, which the slice designers' characterization gives.

IR drop
-------

Static IR drop is at most 2% of the supply. The drops of the levels add, so the limit is shared out between them.

========== ======= ========================= ================================== ===========================================================
level      share   at 0.7 V (typical)        measured                           fed from
========== ======= ========================= ================================== ===========================================================
partition  0.5%    3.5 mV                    0.25%, 1.75 mV (chan-run10)        all its M6 straps, which are its supply pins
top        1.5%    10.5 mV                   1.12%, 7.84 mV (top-run9)          the bump grid below, through M9, M8 and M7 to the partitions' straps
total      2%      14 mV                     1.37%
========== ======= ========================= ================================== ===========================================================

A partition fed over all its M6 straps needs only short paths to its cells, so 0.5% is enough. An M8 and M9 mesh fed from bumps 50 um apart drops 1.3 to 2.7% at about 1.6 W/mm2 in ASAP7, which is why the top gets the larger share and a closer bump grid. The figures are the worse rail's, from the sign-off command, which puts each partition's current at the centres of its straps (see `Power grid`_).

The top's IR analysis assumes this bump grid, which chip integration must confirm:

- each supply has bumps 40 um apart in both directions, in two rows at 20 um and 60 um from the die's south edge;
- VDD bumps stand at x = 20 + 40i um and VSS bumps at x = 40 + 40i um, so the two supplies alternate every 20 um along a row;
- six M9 straps of 2.0 um run north-south under every bump column of their supply, 1.6, 4.6 and 7.6 um either side of its centre line, and each bump is one feed point on each of the four inner ones, which lie under its pad (grid C of `Top grid at the grade`_, which both grades use).

On the placed die of 1,630.1 by 81.8 um (run top-place-first) this is 82 VDD and 80 VSS bumps, which the sign-off command's configuration lists as 164 and 160 feed points. The first estimate was about 210 mW in all (1.6 W/mm2, of which 96 mW is the 32 SRAMs), or about 3.7 mA at each VDD bump. The routed partition draws 20.3 mW on the workload, 12 mW of it in its four SRAMs at the assumed 3 mW (run chan-pwr-1). Eight partitions therefore draw about 162 mW before the top's own logic is counted, about 1.2 W/mm2 over 0.133 mm2 and about 2.9 mA at each VDD bump. The SRAM power and the top's share are estimates, which the top's power and IR runs with these feed points replace.

Timing targets and margins
--------------------------

========================================= ==============================================================================
item                                      target
========================================= ==============================================================================
setup, SS 0.63 V 100 C                    0.9375 ns less 28 ps uncertainty, 5% OCV
hold, SS and FF                           8 ps uncertainty, 5% OCV
placed timing at first placement          within about 5% of the period at SS, with scan flops, clock gates, OCV and uncertainty
Vt                                        LVT for flops, clock tree and most logic, SLVT at most 35% of cells
RC correlation                            estimated slack of the worst 200 partition endpoints within 20 ps of the extracted figure
stage margins                             WNS with margin at placement, clock tree and global route no better than the signed-off WNS and within 30 ps of it, at both levels
========================================= ==============================================================================

Partition results
~~~~~~~~~~~~~~~~~

The first routed partition came from the layout scripts of commit 5e716b7 (run chan-run1), which did not give SIGNOFF PASS. The partition of the clean ``make signoff`` run at commit f547ebf (run chan-run4) signs off. Paths through the SRAM rest on its typical-only view and are estimates, as is the SRAM's share of the power.

================================== ======================= ========================= ========================= =========================
figure                             target                  first route (chan-run1)   release 1.0 (chan-run4)   release 1.1 (chan-run5)
================================== ======================= ========================= ========================= =========================
setup WNS, func, SS                at least 0              +171.6 ps                 +47.9 ps                  +29.1 ps
hold WNS, func, FF                 at least 0              +5.6 ps (+14.9 ps at SS)  +5.2 ps (+15.4 ps at SS)  +4.9 ps (+15.3 ps at SS)
``phy_clk`` insertion and skew     about 250 ps, 50 ps     228 ps, 16.9 ps           225 ps, 22.8 ps           225 ps, 25.4 ps
``rclk0``, ``rclk1`` insertion     about 150 ps            167 ps, 160 ps            150 ps, 140 ps            151 ps, 140 ps
clock slew, TT                                             38.6 ps                   44.3 ps                   53.9 ps
static IR drop                     0.5%                    0.29% (2.0 mV)            0.29% (2.1 mV)            0.28% (1.9 mV)
power on the workload                                      32.6 mW                   32.3 mW                   20.3 mW
read and write throughput          153.6 Gb/s each way     153.6 Gb/s each way       153.6 Gb/s each way       153.6 Gb/s each way
DRC                                0                       0                         0                         0
hold buffers                                               1,452                     not counted               not counted
RC correlation                     within 20 ps            fails, open               -31.6 ps, open            +28.6 ps, open (see `RC correlation`_)
stage margins                      within 30 ps            passes                    passes                    passes (see `Stage margins`_)
================================== ======================= ========================= ========================= =========================

Releases 1.0 and earlier counted each SRAM's 3 mW twice, so their power and IR drop read high (record power-count-1). Release 1.1's repairs aim at the stage margins, so its partition signs off with less setup slack than release 1.0's.

Of the hold buffers, 768 stand on scan inputs and 621 on port paths, and none on an SRAM input (see `Memories`_). In the shift mode chan-run1 missed removal from ``phy_rst_n`` by up to 19 ps and hold into the FIFO read register and the restart marker's synchronizer by up to 16 ps. In shift ``scan_mode`` holds every reset synchronizer released and ``scan_en`` holds every scan flop on its scan input, so these paths capture nothing, and the shift constraints now set them aside with that reason. The chains' own crossing behind the lock-up latch keeps its check.

Stage margins
~~~~~~~~~~~~~

Each stage's WNS is reduced by its margin, so that the figure is never more optimistic than the signed-off WNS. The margins are written in the flow settings of each level. A stage's margin is its measured optimism against the signed-off WNS plus 15 ps, which puts the margined figure in the middle of the 30 ps window, and the stage's setup repair aims at it, so that each stage leaves about 15 ps of predicted sign-off slack. The partition's placement does not repair setup, because with ideal clocks its bus inputs read better there than after the tree. The top's global route does not repair, because it reads the trunk's skew at about twice its extracted figure.

Before the tree the top times the partition pins at the trunk's latency (325 ps) and the hub's registers at that plus the partition's own mean insertion from its view, which is what the tree gives them at the slow corner. Timed with ideal clocks instead, the top's placement read 76 ps better than sign-off (top-run3), because the partitions' views carry their own insertion.

The margins rest on the layer RC of the estimates and on everything that moves a layout, so they are fitted on a build that has all of it, and held unchanged on the clean run. The margins of release 1.1 were fitted on runs chan-fit-1 and top-fit-1 and checked on a build with the fitted margins (record stage-margins-2):

================ ================== ================== ================== ==================
stage            partition WNS      partition margin   top WNS            top margin
================ ================== ================== ================== ==================
placement        63.0 ps            51 ps              46.5 ps            33 ps
clock tree       7.0 ps             -5 ps              32.0 ps            16 ps
global route     17.4 ps            6 ps               20.3 ps            16 ps
sign-off         29.1 ps                               32.3 ps
================ ================== ================== ================== ==================

The WNS columns are those of the check build (chan-fit-2, top-fit-2). Every margined figure lies in its window (-0.9 to 29.1 ps for the partition, 2.3 to 32.3 ps for the top), so ``scripts/check_margins.py`` passes at both levels. On release 1.5's clean run the top signs off at 46.9 ps and reads 27.7 ps at global route (run top-run7), so the top's global-route margin is fitted again, to -4 ps. The top's global route does not repair, so that moves no cell. The check is seen to fail on settings files with wrong margins (``tests/cases/margins_bad.mk``, ``tests/cases/margins_top_bad.mk``).

Hold is repaired from the clock tree onwards to a margin of 6 ps in the partition, not the 15 ps first planned. The margin covers the 4 to 6 ps by which hold inside a partition reads worse in flat timing than alone. A wider one pads nearly every scan input, whose hold slack lies mostly between 5 and 20 ps.

The top repairs hold to 0 ps, except on the checks that the partition's view reads more hopefully than flat timing. Those are the checks at the partitions' lane clock pins (read data and scan inputs), which flat timing reads up to 4.6 ps worse than the view, and the hub registers that a partition output reaches, which it reads up to 2 ps worse (run record view-flat-1). They are repaired to 5 ps. The ``dfi_*`` inputs, which flat timing reads 0.7 to 13.7 ps better than the view, keep no margin, because their path also carries the partition's setup arc and a margin there costs the grade's top its setup. A margin on every check pads thousands of ports whose hold path is a partition output and a port buffer.

RC correlation
~~~~~~~~~~~~~~

The technology set-up writes the per-layer RC that the placement and global route estimates use. After the partition's global route, the estimated slack of the worst 200 endpoints at the slow corner is compared, endpoint by endpoint, with the slack from extracted parasitics on the routed layout. Every endpoint must land within 20 ps. ``scripts/rc_correlation.tcl`` makes the comparison, and refuses a layout other than the one that the sign-off run extracted.

With the kit's figures the estimate is pessimistic. On chan-run3 the largest difference is -35.0 ps and the mean -7.7 ps, with 3 of the 200 endpoints beyond 20 ps (chan-run1 had -45.1 ps and 44 endpoints). The kit's figures are right per micron of drawn wire: fitted to the drawn lengths of the routed partition, the capacitance of every layer comes within 11% of the kit's, and the kit's figures give 2% more signal capacitance than extraction in total. The global route, however, counts 15% more signal wire than the router draws, and about twice as much on nets shorter than 2 um, because it measures wire between the centres of routing cells. It also puts more of the wire on M2 and M3. The estimate therefore reads 17.5% more signal capacitance and 32% more resistance than extraction (run chan-rc1, the layout of chan-run3 built again).

The figures of M2 to M6 are fitted to the extraction against the global route's own lengths. The estimate is made on the routed layout once with the five layers at zero, which leaves what it puts on vias and other layers, and once for each layer with that layer alone at 1 kohm/um and 1 fF/um, which gives every net's length on that layer as the estimate counts it. For each of the 26,111 routed signal nets, the extracted capacitance and resistance less that rest are fitted to the five lengths by non-negative least squares. A stage's delay moves by about its driver's resistance times the error in its load, so each capacitance equation is weighted by the drive resistance of the net's driver. Each resistance equation is weighted by one over the square root of the net's length. M1, M7 and the vias keep the kit's figures, because the partition's global route uses neither M1 nor M7. The wire figures of the estimates before global route are the extracted totals per drawn micron, of the signal nets for signal wires and of the clock nets, which route with the tree's wider spacing, for clock wires. ``scripts/fit_layer_rc.py`` makes the fit (``make fit-layer-rc``) and writes ``flow/layer_rc.txt``, which names its run, and the set-up takes these figures from it. ``make fit-layer-rc-fails`` shows the fit refusing an unrouted layout.

========== ========= ========= ========= ========= ============ ==============
layer      R kit     R fitted  C kit     C fitted  C per drawn  global route
           (ohm/um)  (ohm/um)  (fF/um)   (fF/um)   um (fF/um)   / drawn length
========== ========= ========= ========= ========= ============ ==============
M2         46.2      18.1      0.185     0.149     0.169        2.56
M3         36.3      23.0      0.154     0.136     0.158        1.32
M4         20.3      19.5      0.189     0.184     0.180        0.77
M5         19.3      19.9      0.172     0.152     0.153        0.63
M6         11.9      15.8      0.176     0.189     0.195        0.85
signal     32.3      23.2      0.173     0.169
clock      19.3      23.1      0.172     0.142
========== ========= ========= ========= ========= ============ ==============

The table gives the fit of run chan-rc1. The kit's clock figures were those of M5, where the tree's long runs go. On the layout it was fitted to, the estimate now reads 6.0% more signal capacitance than extraction and the same resistance. Nets from 5 to 100 um read within 4% of extraction on average, and nets under 2 um still read 75% high, about a tenth of a femtofarad each. A fit on the layout built with these figures (run chan-rc3) gives capacitance within 3% of them.

The partition built with the fitted figures (run chan-rc3) still misses the target. The largest difference is -36.0 ps and the mean -4.9 ps, and the 3 endpoints beyond 20 ps are ``u_train.u_update.moved[11]`` to ``[13]``, as before. Their paths run through a chain of eleven full adders joined by short nets, whose load the estimate reads about a tenth high, so each stage reads 1 to 2.5 ps slow. The estimated clock also arrives 28 ps late at the launching register and 18 ps late at the capturing one. Layer figures cannot take out these errors without moving other endpoints the other way. A first fit weighted by length alone, with 0.121 fF/um on M2 and 0.142 fF/um on M5, brought these endpoints to -15 ps, but the partition built with it (run chan-rc2) read +48.8 ps at the delay-code read registers ``u_dly_regs.g_group[5].g_read``, and 14 endpoints lay beyond the target. On those paths the nets of the read multiplexer extract more per micron than the layer average: the launching register's output net, 55 um long, extracts 10.3 fF where that estimate gave 8.0 fF. The power grid redesign then widened the partition's M6 straps, which takes 72 of its M6 tracks (see `Power grid`_). On that grid the fit of chan-rc1 read -45.3 ps with 18 endpoints beyond the target (run chan-rc4), the largest at the clock gate enables of the delay-code registers, and the kit's figures read -79.5 ps on the same layout. The fit made again on chan-rc4 came within 2 to 10% of the first on every layer, and the partition built with it reads -31.6 ps, with a mean of -7.2 ps and 4 endpoints beyond the target (run chan-rc5). ``flow/layer_rc.txt`` holds that fit. This is the third fit, each well founded, and the figure stays open at -31.6 ps. The remaining error lies in the global route's lengths of short nets and of the clock tree rather than in the layer figures.

The fourth attempt went after those two causes rather than the layer figures (record rc-correlation-2). The check's estimate routes on gcells of 15 track pitches, 0.57 um here, and joins every pin to the centre of its gcell. Nets under 1 um therefore get 2.5 times their drawn length, 0.17 fF each against 0.08 fF extracted, and nets of 1 to 2 um 1.6 times, while nets of 5 to 100 um come within 2% in capacitance. In the drift tracker this makes the carry of each full adder read 0.1 to 0.2 fF high, and its data path 28 to 30 ps slow. The clock nets route with twice the signal spacing and extract 0.146 fF per drawn micron, against 0.183 fF for signal nets of 40 to 100 um. The estimate prices a wire by its layer alone, so the clock nets read 15% more capacitance than extraction, and the estimated clock arrives 14 to 26 ps late at the 200 worst endpoints, about 4 ps later at the launching register than at the capturing one.

Neither cause can be given figures of its own in the technology set-up. The global-route estimate takes only the layer and via figures, the routing layers and their capacity, and a net's own rule. The gcell is fixed at 15 track pitches, and the pins join their gcell on M1, which carries no capacitance already. ``set_wire_rc -clock`` is not read by the global-route estimate, and the clock nets share M4 to M6 with signal nets. How far the two causes reach was measured instead, by handing the estimate the extraction of the nets concerned with everything else as estimated. With both taken out, the mean difference comes within 2.4 ps on both layouts measured, but the largest difference stays: -24.9 ps on chan-run4, and +41.5 ps on the first build of release 1.1 (run chan-rc6), against +39.8 ps as estimated. It lies on single nets of the delay-code read paths whose neighbours differ from the layer average, up to 74% of whose capacitance is coupling against 52% for the median net of their length, and which the estimate therefore reads up to 41.5 ps fast. A perfect estimate of short nets and clock nets would not meet the target, so the set-up is left as it is. On the signed-off partition of release 1.1 the check reads +28.6 ps, with a mean of -3.6 ps and 20 of the 200 endpoints beyond the target (run chan-run5), and the figure stays open.

Each repair of release 1.1 aims at its stage's margin, so the partition signs off with less slack than before (+29.1 ps against +47.9 ps), and the 200 worst endpoints now take in the delay-code read paths that the estimate reads fast. That, not the set-up, moved the largest difference from -31.6 ps to the positive side.

Vt mix
~~~~~~

Only the LVT and SLVT libraries are loaded. Synthesis maps to LVT, and timing repair may swap cells on failing paths to SLVT. Flops, clock gates and clock tree cells stay LVT. SLVT may reach 35% of the cells of each level. The project's own script counts the share on the final netlist.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after the first global placement. No chain ends on a synchronizer's first stage, and a synchronizer's first stage feeds only its second.

========= ======= ========================================================== ================ ==================
level     chain   content                                                    flops (estimate) flops (stitched)
========= ======= ========================================================== ================ ==================
partition 0       ``rclk0`` flops, a lock-up latch, then ``phy_clk`` flops   about 1,500      1,866
partition 1       ``rclk1`` flops, a lock-up latch, then ``phy_clk`` flops   about 1,500      1,866
partition 2       ``phy_clk`` flops only                                     about 1,500      1,867
partition 3       ``phy_clk`` flops only                                     about 1,500      1,867
top       32      ``pclk`` flops                                             about 200        107
top       33      ``phy_clk`` flops                                          about 3,000      1,344
========= ======= ========================================================== ================ ==================

The partition's chains are those of the routed layout (run chan-run1), and the top's those of its first placement (run top-place-first). The top's chain 33 is shorter than planned because the top's own logic is about 5,000 cells rather than 13,000. At depth 12 each lane has 889 ``rclkL`` flops, and chains 0 and 1 are filled up with ``phy_clk`` flops to the length of the others. The six flops of the reset synchronizers are not scanned.

The lock-up latch (DLLx1) is clocked by the ``rclkL`` of the last capture flop. It is transparent while ``rclkL`` is low and holds its bit while ``rclkL`` is high, so a bit launched at a rising ``rclkL`` edge reaches the first ``phy_clk`` flop half a shift cycle later, and either clock may arrive up to half a cycle ahead of the other. The top's scan ports carry the partitions' chains as ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``. The longest chain (1,867 flops) shifts in about 19 us at 100 MHz.

Synchronizer window model
-------------------------

In a zero-delay simulation the restart marker is always sampled at the first ``phy_clk`` edge after its write, so the case that the read path allows, where the synchronizer takes one more edge and k is ``RD_OFFSET``\+1, never occurs. The synchronizer wrapper ``sync_2ff`` therefore carries a simulation model of its first stage's window. A change of ``d`` inside the window before a ``clk`` edge is taken at that edge or at the next one, and the choice is made for each bit by a 32-bit xorshift generator that the run seeds. A change outside the window is taken at the first edge after it, and a change at the edge itself at the next edge, as in any zero-delay simulation. The model only makes the two legal outcomes reachable. It does not time the crossing.

The window is the aperture of the flop that synthesis maps the first stage to (``DFFHQNx1_ASAP7_75t_L``), from the kit's LVT Liberty at SS, 0.63 V, 100 C, at the slews that the marker synchronizers see on the signed-off layouts with their SS parasitics (chan-run6 for the 8533 grade, chan-9600-3 for the grade). Setup and hold are the worse of the rising and falling tables.

============================== ============ ============ ========== ==========
first stage                    D slew (ps)  CLK slew     setup (ps) hold (ps)
============================== ============ ============ ========== ==========
lane 0, 8533 grade             29.2 / 33.9  27.8         11.8       18.1
lane 1, 8533 grade             42.8 / 41.2  28.2         13.3       18.1
lane 0, 9600 grade             34.2 / 38.2  29.1         12.2       18.2
lane 1, 9600 grade             38.1 / 44.0  35.0         11.9       19.2
============================== ============ ============ ========== ==========

The widest aperture is 13.3 ps of setup and 19.2 ps of hold, 32.5 ps in all, and the model's window is 35 ps. The window is placed wholly before the edge. A zero-delay testbench changes ``d`` at the launching clock edge itself, and the launching flop's clock-to-output delay at SS (more than 56 ps for ``DFFHQNx1_ASAP7_75t_L``) is longer than the hold time, so the aperture seen from the launching edge ends before the capturing edge. Its exact place within the period does not matter to the sweep below, which covers the whole period.

The model stands in the wrapper behind the project's macro ``SYNC_WINDOW_MODEL``, which only the testbenches' defines set. Synthesis, equivalence, the sign-off command's design, rtl and mutant checks and every other flow step read the wrapper without it, and the synthesizable ``always_ff`` block is the same text as before. Every netlist, layout and GDS therefore stays byte for byte the same, which the synthesized netlists of release 1.1, the ECO and the grade show before and after the change (run window-sweep-1). The model has no system task. It is off until the testbench sets it in the package ``sync_window_pkg`` (enable, window and seed), and a testbench does that only in the partition's sweep and in the short ``presetn`` pulses at the end of the top's ``rst_apb`` runs (`Release 1.5: port faults`_). A flattened netlist has no model, so gate simulation and the mutant draw, which reads the RTL without the macro, give the zero-delay outcome, which the sweep also accepts. The window's delay needs a time precision of 1 ps, which the testbench's timescale gives to the files that set none.

Phase sweep. The run ``+test=train +sweep=phase`` carries the sweep as a second part after its training test, with the window model on and seeded from the run's seed. Each step resets both capture domains, sets each lane's ``rclk`` phase and read delay in the slice model, and releases the resets. In the first 16 steps lane 0's phase moves over the whole period in sixteenths, at the middle of each sixteenth, and lane 1's phase runs seven sixteenths ahead of it. Lane delays of 0 to 2 cycles are unequal in those steps, so the trained offsets of the two lanes differ. The middle of the last sixteenth lies inside the window at both periods (29 ps and 26 ps before the edge). Then come at least four steps with lane 0, lane 1 or both inside the window (5 to 30 ps before an edge), repeated up to 16 times until the synchronizer has taken the first edge there and the extra edge at offset 2.

At each step the testbench trains the read offset and compares ``RD_OFFSET`` with the reference model. It then runs 24 back-to-back writes and 24 back-to-back reads with data checks, measures each lane's latency from its FIFO write to ``dfi_rddata``, and prints one line with the phases, delays, trained offsets and extra edges. The reference model applies the specification's rule to the slice model's own phase and delays, never to the design's registers. With ``RD_OFFSET`` at 2 a burst written at ``rclkL`` edge w is loaded at ``phy_clk`` edge 2 + x after w, where x is 1 only when the synchronizer takes one more edge. x is 0 outside the window and may be 0 or 1 inside it. The offset step's count for lane L is then A_L = n + d_L + 2 + x_L, with n the read latency in cycles and d_L the lane's delay, and the trained offset is 2 + max(A_0, A_1) - A_L. Where a lane is inside the window the reference gives the set of offsets over both values of x. The design's offsets and each lane's measured latency (offset + x + 3) must match one element of that set. A lane at the minimum offset must reach ``dfi_rddata`` within 6 cycles, the extra-edge case included, and with the model in the design the sweep fails unless the extra edge has been taken at the minimum offset at least once.

The sweep is seen to fail at both periods on a copy of the RTL whose read pointer restarts one entry behind, so that k is ``RD_OFFSET``\+1 at every phase (``make check-sweep-fails``, also at the grade). Every other run of the partition testbench passes on that copy, because each accepts one extra edge at any phase. It also fails on a copy whose offset step trains lane 0 one too high (run window-sweep-1).

Run count. The sign-off command allows twelve runs. The partition testbench has 11 and the ECO adds a twelfth, so the sweep is no run of its own. It is carried by the training run, whose description line the ECO patch leaves unchanged, and it runs in release 1.1, in the ECO and at the 9600 grade. No run or check is taken away.

The model checks the function of the crossing only. Its timing stays with the crossing bound (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``) and with flat timing's check of the ``rclk`` trees' lag at the FIFO, at both grades.

ECO: programmable training command words
----------------------------------------

Release 1.2 makes the training commands programmable, so that the partition can train a device that decodes its own command encoding. The function is specified in the interface specification of the ECO (section "Training command table" and the registers ``CMD_WORD``, ``MRW_ADDR_POS``, ``MRR_ADDR_POS``, ``MRW_DATA_POS0`` and ``MRW_DATA_POS1``). The change is made as an ECO on release 1.1's routed partition, which keeps its placement, clock tree, grid, pins and outline. The top keeps its layout and takes the partition's new GDS and views.

Function and size
~~~~~~~~~~~~~~~~~

Each of the seven training commands has two command words of 18 bits (``ca_ca`` and ``ca_cs`` of one cycle). A command always takes two cycles in the generator, and a second word of 0 with no operand in it sends nothing in the second cycle, so no length bit is needed. An operand bit is placed by a 5-bit position (cycle and ``ca_ca`` bit), which reaches every bit of both cycles. MRW and MRR each have their own six address positions, and MRW has eight data positions. The mode register address has 6 bits, because the steps use only addresses 15, 20, 32, 35 and 36, so a seventh address bit would always be 0. The registers reset to the release 1.1 table, so a partition that is never programmed behaves exactly as before.

============================================ ========= ================
part                                         flops     cells (estimate)
============================================ ========= ================
command words, 14 of 18 bits                 252       252 and 14 clock gates
operand positions, 20 of 5 bits              100       100 and 4 clock gates
word select and operand placement            0         about 600
read-back, address decode, collision         0         about 400
total added                                  352       about 1,400
============================================ ========= ================

The partition as released holds 26,331 placed cells and 7,511 registers (run chan-run5), so the ECO adds about 5% of its cells and 4.7% of its flops. The cells of the old cones that the new ones replace are removed.

Synthesis of the patched RTL gives 1,014 cells more than release 1.1's, with 352 new flops and 18 new clock gates. The ECO itself adds the cones that it copies whole, down to registers and ports, rather than the synthesized difference: 1,634 cells, of which 370 are flops and clock gates, while it removes 277 cells of the replaced cones. With one clock buffer for each new gate and the repair's 286 cells, 1,938 cells are added in all (run chan-eco-2, record eco-1).

ECO stage
~~~~~~~~~

The patch (RTL, interface specification, reference model and tests) stands in ``eco/`` and is applied by make to a copy of the sources. Release 1.1's RTL and scripts are unchanged, so make still rebuilds its database. The ECO is one scripted stage on the partition's routed database, in this order:

#. Synthesis of the patched RTL with release 1.1's synthesis script.
#. The registers whose next state differs from the routed netlist's, and the new registers, are found by simulating both netlists from the same register and port values. Their fan-in cones are copied into the database, down to nets that the routed netlist already carries (found by the same simulation). Release 1.1's registers keep their names, and the new ones take their RTL names. The gates that no longer drive anything are removed.
#. The filler and decoupling cells are removed, and the new cells are placed at the mean place of the cells they connect to, spread by global placement at a density of 0.50 and legalized. Release 1.1's cells are locked meanwhile, so only new cells move. The register file around the new cells' loads is full, and at the flow's density of 0.62 the new cells packed there left the detailed router more nets than tracks.
#. Each new flop is a scan flop (SDFHx1, scan enable on ``scan_en``). The new flops are ``phy_clk`` flops. They join the chains as one run a chain, so the four chains come out within one flop of each other, under 2,000 flops each (20 us of shift at 100 MHz). A run takes the flops of one clock net after another, from the latest mean clock arrival to the earliest, and each net's flops in order of place, so that a flop shifts into one clocked no later than itself. Each run is spliced ahead of the ``phy_clk`` flop of its chain nearest its last flop, never ahead of a synchronizer's second stage, a lock-up latch or a scan output. Spliced one by one, each new flop met its neighbour across up to 33 ps of clock skew, and hold repair padded nearly every link.
#. Each new clock gate joins the clock net that drives the nearest of release 1.1's ``phy_clk`` clock gates, so it stands at the same depth of the tree, and drives its own flops. Its test enable joins the ``scan_en`` net of that gate. The skew at the new flops must stay within the partition's share of 50 ps at the slow corner, as measured across all ``phy_clk`` flops by the sign-off command's clock figures.
#. Timing is repaired in the functional constraints with ``scan_en`` free, as in release 1.1's flow, so the new scan links get hold repair too. Repair cells are placed as new cells.
#. The wires of every net whose pins changed are removed, and those nets are routed again, globally and then in detail, with release 1.1's layers, its M6 obstruction over the north third (which the database holds) and its antenna repair. Release 1.1's routed repair then mends the hold ends that extraction takes below the margin. The layout is filled, extracted and written as GDS, DEF, netlist and views by release 1.1's final stage.

The ECO writes a new chain list, which the scan shift checks of both levels shift. The scan check counts every scan flop of the layout and fails when one is on no chain.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Each level has its own ECO configuration with the same limits. The partition's has a ``[frozen]`` table that starts from release 1.1's database and keeps ports, pins, pin order and outline whole, and the clock tree and placement with the ECO's cells listed as exceptions: the new flops and gates, the removed gates and the cells that the repair moved or resized. Its goals bound the cells added (at most 2,100: the plan's 1,400 with room for the repair's), the cells moved (none, since the ECO locks release 1.1's cells) and the nets rerouted (at most 4,200). Each new gate's clock buffer stands at the centre of its flops, which the placement spreads over up to 30 um, so that their clock slew stays under the 60 ps limit. The ECO adds 2,006 cells and reroutes 3,883 nets (run chan-eco-7). The top's configuration names release 1.1's own top netlist and layout files, and the partition's patched RTL and its ECO GDS, views and sign-off report, so that the top's bench, equivalence, LVS and levels check read the ECO partition. Flat timing is run again on the ECO partition's netlist and parasitics. The ECO's netlist is proved equal to the patched RTL by the sign-off command and by the project's equivalence check, and release 1.1's netlist stays proved equal to the frozen RTL.

Risks of the ECO
~~~~~~~~~~~~~~~~

- The word select and operand placement lie between the training FSM and the command register, whose inputs had 70 ps of setup slack at the slow corner in release 1.1 (run chan-run5). That worst path comes from ``dfi_phymstr_ack`` through the decision to send, which selects between the words. The words themselves come from registers and need not pass the port's path, so the RTL keeps the selection by the send decision last.
- The read-back of the new registers joins the bus read multiplexer, which is in the partition's worst setup group (the delay-code read registers).
- The router may move neighbouring wires, so the nets rerouted are counted and bounded.

Speed grade 9600
----------------

The LPDDR5X-9600 grade runs CK, ``phy_clk`` and each ``rclk`` at 1200 MHz (0.8333 ns) rather than 1066.7 MHz. It has release 1.2's function, the programmable training command words, and is synthesized and laid out in full from release 1.2's patched sources, not as an ECO. The outline, the south pin order, the north and west edges, the top's partition positions and channels, the bump grid, the modes, the scan chains and the IR split are those of the 8533 grade. The grade builds in ``build/9600`` from its own constraints (``constraints/chan_func_9600.sdc``, ``constraints/top_func_9600.sdc``), flow settings (``flow/chan/config_9600.mk``, ``flow/top/config_9600.mk``, each read after the release's) and sign-off configurations (``signoff/drumfish_chan_9600.toml``, ``signoff/drumfish_top_9600.toml``). Any target of the flow runs at the grade as ``TARGET-9600``. Releases 1.1 and 1.2 keep building from their own files beside it.

Targets
~~~~~~~

======================================= ======================= =======================
item                                    8533 grade              9600 grade
======================================= ======================= =======================
``phy_clk`` and ``rclk`` period         0.9375 ns               0.8333 ns
uncertainty, setup and hold             28 ps, 8 ps             28 ps, 8 ps
DFI in and out, at the top              375 ps                  334 ps
slice read data in, on ``rclkL``        470 ps                  470 ps
codes, write data and CA out            420 ps                  420 ps
APB, scan shift                         4.5 ns, 100 MHz         4.5 ns, 100 MHz
``phy_clk`` skew, insertion             100 ps, 595 ps          100 ps, 595 ps
``rclk`` insertion                      595 ps                  595 ps
static IR drop                          0.5% and 1.5%           0.5% and 1.5%
SLVT                                    at most 35% of cells    at most 35% of cells
throughput each way                     153.6 Gb/s              172.8 Gb/s
read latency                            6 ``phy_clk`` cycles    6 ``phy_clk`` cycles
die area                                13,900 and 134,000 um2  13,900 and 134,000 um2
======================================= ======================= =======================

The DFI budget is the 8533 grade's scaled by the period ratio and rounded up, because the memory controller closes at the same clock. The slice budgets stay in ps, because the slices are the same parts and their own delays do not shrink, so the block takes the whole 104 ps shortening of the period on those paths. Uncertainty, skew and insertion also stay in ps. The read latency is counted in cycles and the bus keeps its cycles (acknowledge in n+3), so no register stage is added anywhere.

Budgets
~~~~~~~

A partition budget is the grade's top budget plus the top's own path from its port to the partition pin, as measured on the grade's own top, never the 8533 partition's budget scaled. On the trial's routed top (run grade-trial-1) the port buffer and its wire take 21 to 45 ps at the slow corner, as at the 8533 grade, and the path to a ``dfi_*`` input also carries two hold buffers (118 ps), 141 ps in all, within the 150 ps that the partition allows for it.

============================== ================ ======================== ==================
ports                          top budget       top's path to the pin    partition budget
============================== ================ ======================== ==================
``dfi_*`` in                   334 ps           150 ps                   484 ps
``dfi_*`` out                  334 ps           45 ps                    379 ps
``rx0_*``, ``rx1_*`` in        470 ps on rclkL  45 ps                    515 ps
``tx*``, ``ca_*``, ``dly_*``   420 ps out       45 ps                    465 ps
``scan_in*``, ``scan_out*``    334 ps           45 ps                    379 ps
============================== ================ ======================== ==================

The bus has no top budget, since both ends are the project's registers, so its 833 ps are split between the levels from the trial's measured arrivals. The top times each broadcast pin from the hub's register to the partition's mean clock arrival, and each collect pin to the hub's register with its setup and the partition's lag.

================ ============================ ======================= ===================== =====================
ports            top's worst, 8533 (top-run4) top's worst, trial      partition budget      partition's own window
================ ============================ ======================= ===================== =====================
``bc_*`` in      565 ps                       550 ps (``u_chan7``)    580 ps                253 ps
``cl_*`` out     501 ps                       567 ps (``u_chan1``)    630 ps                203 ps
================ ============================ ======================= ===================== =====================

The broadcast budget is the trial's worst arrival plus 30 ps for the difference between the flow's extraction and sign-off's, which leaves the partition 253 ps for the logic behind its bus inputs, 40 ps more than the 8533 grade's 620 ps would have left. The collect budget stays at 630 ps, because the trial's partition left 63 ps on its outputs and the top 63 ps on the returns. The hub's repeaters and layers (M6 and M7, BUFx16f repeaters about 100 um apart) are the 8533 grade's, and the top's repair aims at the same budgets (``TOP_BUS_INPUT_BUDGET`` and ``TOP_BUS_OUTPUT_BUDGET``).

Utilization
~~~~~~~~~~~

With the ECO's registers and the shorter clock the partition's synthesis gives 22,965 cells, 7,863 of them registers (run grade-trial-1), against 21,816 at the 8533 grade's start. In the fixed core of 186.03 by 71.55 um (13,310 um2, in a die of 13,871 um2) the cells of the scan netlist and the macros start at 53.7% and reaches 55.1% after placement and 58.0% after routing. The grade's settings state the start at 53.7%, and the floorplan check holds it within 2 points of that and at most 56%.

Trial
~~~~~

The trial (run grade-trial-1) synthesized the grade's sources and placed and routed both levels at 0.8333 ns with scan flops, clock gates, OCV and uncertainty in, with release 1.1's flow settings. The floorplan and placement checks pass. The worst path of each group at the slow corner, from ``scripts/path_groups.tcl``:

=================== ==================== ======================= =================================================
group               partition, placed    partition, routed       worst routed path
=================== ==================== ======================= =================================================
registers           +94.0 ps             +83.3 ps                request register to ``dfi_error``
SRAM outputs        +218.9 ps            +249.4 ps               pattern SRAM to the bus read register
SRAM inputs         +202.8 ps            +139.9 ps               step count to error SRAM write data
``bc_*`` in         +4.4 ps              +5.9 ps                 ``bc_write`` to the request register
``cl_*`` out        +62.9 ps             +62.9 ps                ``cl_status`` register to its port
``dfi_*`` in        +36.8 ps             +29.1 ps                ``dfi_phymstr_ack`` to the command generator
``dfi_*`` out       +242.1 ps            +238.4 ps               ``dfi_init_complete``
slice in            +200.9 ps            +111.7 ps               ``rx0_dq`` to a FIFO entry
slice out           +136.3 ps            +113.0 ps               delay-code register to ``dly_rd0``
crossings           +449.9 ps            +443.0 ps               FIFO entry to read valid, within the bound
=================== ==================== ======================= =================================================

At the top the worst groups after routing are the ``dfi_*`` inputs into the partitions (+5.9 ps), the broadcast bus (+72.3 ps) and the collect returns (+73.4 ps). The partition's sign-off run on the trial's layout (run chan-9600-1) reads +6.2 ps of setup at ``bc_write`` and +5.0 ps of hold, with 32.5 ps of ``phy_clk`` skew and 213 ps of insertion.

Closure plan
~~~~~~~~~~~~

No group misses at the trial, so the grade needs no RTL patch and no change of floorplan. Its fixes are the bus split above, its own stage margins and the power grid.

- Registers, SRAMs and slice ports keep release 1.1's settings. Synthesis already maps 3.9% of the cells to SLVT, and repair may swap more on failing paths, against the cap of 35%, so SLVT stays the first lever if a later run misses. Each SLVT swap is followed by the flow's hold repair at the fast corner, which holds the partition's margin of 6 ps.
- The ``bc_*`` inputs get the 580 ps budget, which moves 40 ps from the top, where the trial left 72 ps, to the partition, where it left 6 ps.
- The top's ``dfi_*`` input path is bound by its hold buffers, which the partitions' late capture needs, and by the partition's setup arc. Its margin is the flow's repair, with the grade's own stage margins aimed at about 15 ps of predicted sign-off slack.
- The stage margins are fitted on a grade build with every layout change, with the rule of release 1.1 (a stage's optimism against the signed-off WNS plus 15 ps), checked on a second build, and held on the clean run.
- The top's VSS drop needs a stronger grid (see `Power and IR drop`_).

The partition's margins were fitted in four builds, each with the 580 ps broadcast budget and judged by the sign-off command's slack check alone (runs grade-fit-1 to grade-fit-4):

============= =========================== ============================= ================ ================
run           margins (place, tree, GR)   stage WNS (place, tree, GR)   signed-off WNS   check
============= =========================== ============================= ================ ================
grade-fit-1   51, -5, 6 (release 1.1's)   34.0, 12.3, 0.3               +5.8 ps          fit
grade-fit-2   43, 22, 10                  34.0, 3.9, 17.3               +20.1 ps         tree outside
grade-fit-3   29, -1, 12                  34.0, 12.3, 1.1               +5.3 ps          slack lost
grade-fit-4   29, 13, 12                  34.0, 6.5, 19.8               +21.7 ps         every stage in
============= =========================== ============================= ================ ================

The tree's margin is also the aim of the tree's repair. Fitted at -1 ps the tree repaired too little for the repair at global route to recover, and sign-off lost 16 ps, so the tree's margin stands at 13 ps, inside the window. The placement margin then moved to 35 ps, which moves no cell, so that the placed WNS lies inside the window over the whole spread of the fit builds (+5.3 to +21.7 ps signed off). The crossing bound changed after the fit (see `Clock`_), and the build with it signs off at +20.3 ps with every stage in its window (placement +0.6, tree +1.7 and global route +7.5 ps, within -9.7 to +20.3 ps). At the top, release 1.1's placement and tree margins (33 and 16 ps) lie in the window at the grade. The top's global route does not repair and reads the grade's ``dfi_*`` input paths about 40 ps worse than sign-off, so only its margin is fitted again, to -28 ps, which moves no cell.

Clock
~~~~~

The partition's tree is built from the grade's own placement with release 1.1's limits (skew bound of 15 ps in the builder, clock slew of 60 ps). The trial's partition had 32.5 ps of ``phy_clk`` skew, and the grade's signed-off partition has 29.9 ps against its 50 ps share of the 100 ps limit (release 1.1: 25.4 ps; release 1.2's ECO: 43.4 ps), with 210.8 ps of mean insertion (run chan-9600-3). Over both levels flat timing reads 35.6 ps of skew and 552.7 ps of latest insertion from the top's port at SS, and the rclk trees reach their latest FIFO entry 186.8 ps after the top's port (run flat-9600-3). The top's trunk and the hub's delay are the 8533 grade's, and flat timing of both levels measures skew and insertion from the top's port.

The FIFO crossing bound is one period less setup (25 ps), the rclk trees' lag behind ``phy_clk`` at the FIFO and 80 ps that a lane at the minimum read offset keeps for drift. The 8533 grade allowed 20 ps of lag. On the grade's first sign-off build the rclk trees reached the FIFO entries 31.3 ps after the earliest ``phy_clk`` register at SS (run flat-9600-1), so the grade's bound allows 40 ps of lag and gives the FIFO paths, which had over 400 ps to spare, 688 ps. The partition rebuilt with that bound has its rclk trees 13.3 ps ahead of ``phy_clk`` at SS (run flat-9600-2).

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock by 1200 / 1066.7 = 1.125. Leakage, 0.57 mW of the partition's 22.7 mW at the typical corner, does not. The SRAMs draw their Liberty's power at the grade's clock with nothing added (3.36 mW each on the workload, against 3.0 mW), so they rise by the same ratio. Static drop follows the current, so at an unchanged grid the drops scale by about 1.12:

============================== =============== =============== ============================
figure                         8533 grade      9600, predicted 9600, measured
============================== =============== =============== ============================
partition power, workload      20.4 mW         23.0 mW         23.4 mW (chan-9600-3)
partition drop                 0.28%           0.32%           0.35% (chan-9600-3)
top power, workload            169.7 mW        190.9 mW        189.1 mW (top-9600-ir-1)
top drop, VDD, 8533 grid       1.31%           1.47%           1.46% (top-9600-ir-1)
top drop, VSS, 8533 grid       1.48%           1.67%           1.65% (top-9600-ir-1)
============================== =============== =============== ============================

The SRAM power rests on the SRAM's typical-only Liberty, so these power and drop figures are estimates. The partition keeps a wide margin on its 0.5%. On the 8533 grid the top's VSS drop exceeds its 1.5% share, so the grid must change. The worst node is a partition's supply strap centre midway between two VSS bump columns (``u_chan2``). Worked as the sign-off command puts the current (see `Power grid`_), with the grade's currents, the terms of that node are about 3.3 mV of M6 sideways, 1.2 mV in the V6 arrays, 0.7 mV on M7, 4.6 mV on M8 and 6.7 mV on M9 from the bumps, 16.5 mV in all, which the command reads about 30% lower because its current also spreads to farther straps. M9 is the largest term, and it is already at its widest strap. The grade therefore doubles the M9 straps under each bump column, from two to four at 1.6 and 4.6 um either side of the column's centre line, all under the bump's 16 um pad and 8.8 um clear of the other supply's straps. Each bump then feeds four straps. The calculation gives a drop of about 1.31% on VSS, halving the M9 term. The bump grid itself, the M7 and M8 straps and the partitions' own straps stay as they are, since doubling M7 over the partitions would take half its tracks there, and M8 is already within 6% of its widest at its pitch.

The grid with four M9 straps reads 1.27% on VDD and 1.44% on VSS at 189.0 mW (run top-9600-ir-2). The gain is 13% rather than the 21% worked out, because the command also spreads the M9 current over the neighbouring columns, so M9 was a smaller share of its drop than of the hand figure. The partition built with the grade's crossing bound (see `Clock`_) draws 23.4 mW, and on the clean run the top reads 1.31% on VDD and 1.48% on VSS at 194.2 mW (run top-9600-2), 0.02 points below the share, as at the 8533 grade. Six straps a column would take the outer strap of the last VDD column past the east end of the M8 straps, which stopped the placement's supply check on a trial build. The thin margin rests on the SRAMs' estimated power, so the grid was widened again in release 1.4 (`Top grid at the grade`_).

Top grid at the grade
~~~~~~~~~~~~~~~~~~~~~

The top's static drop at the grade must be at most 1.40% on each rail by the sign-off command. The SRAMs' power rests on their typical-only Liberty, 3.36 mW a macro on the workload, so the 32 SRAMs draw 107.5 mW of the top's 194.2 mW (run top-9600-2). With 10% more SRAM power the top draws 205.0 mW, and a drop of 1.40% rises to 1.40% x 205.0 / 194.2 = 1.48%, within the top's 1.5% share. The highest figure that keeps this margin is 1.42%.

The grid change is the top's own. Both grades use grid C below, because release 1.2's ECO partition drew enough on the two-strap grid to take release 1.1's top to 1.5001% on VSS (record signoff-clean-5). M8 and M9 carry nothing but power at the top, so their strap count, width and pitch are free within the bump grid. The bump grid and the command's feed points stay as they are, with each bump feeding the M9 straps at 1.6 and 4.6 um either side of its column's centre line. A strap added beyond these reaches the bumps through M8.

Calibration
^^^^^^^^^^^

The hand method of `Power and IR drop`_ gives the terms at the worst VSS node, a strap centre of ``u_chan2`` midway between two VSS bump columns. With the partition at 22.7 mW and two M9 straps a column they are 3.3 mV of M6 sideways, 1.2 mV in the V6 arrays, 0.7 mV on M7, 4.6 mV on M8 and 6.7 mV on M9 from the bumps. The method takes the command's figure as 0.7 times their sum, which gave 1.65% for two straps and 1.31% for four, against 1.654% and 1.44% measured (runs top-9600-ir-1 and top-9600-ir-2). One factor for all terms cannot fit both grids, because the command spreads the M9 current over the neighbouring columns much more than the current of the other terms. The terms are instead weighted by two factors fitted on the two measured grids, one for M9 and one for the rest:

====== ======================== ===================
rail   M6, V6, M7 and M8        M9 from the bumps
====== ======================== ===================
VSS    0.876                    0.447
VDD    0.771                    0.397
====== ======================== ===================

The VDD factors are fitted on the same terms to that rail's 1.46% and 1.27%. For a candidate grid the terms scale with the partition's power, the M9 term with the inverse of the straps under a column, the M8 term with the inverse of a rail's total M8 width over the die's height (24 um at 1.6 um a strap and 5.4 um a rail), and the M7 term with the M8 pitch. With the partition at 23.4 mW the fit gives 1.484% on VSS and 1.309% on VDD for the grid with four straps, which the command read as 1.48% and 1.31% (run top-9600-2). Scaled the same way, the single factor would give 1.24% for six straps where the fit gives 1.41%. Two factors fitted to two grids leave no residual, so the fit was first tested on grid A below, the first six-strap grid built, before a wider grid was chosen from it.

Limits of the layers
^^^^^^^^^^^^^^^^^^^^

A long M8 or M9 strap is at most 2.0 um wide in the kit's rules and stands at least 1.0 um from the next. Six M9 straps of 2.0 um at 3.0 um centres under a column reach 8.6 um either side of its centre line and leave 2.8 um to the straps of the other supply's column 20 um away, so a seventh does not fit. The six-strap grid needs M8 to run out to the die's edges, because the outer strap of the last VDD column lies east of the last M7 strap, where M8 ended before.

The strips above and below the partitions are fed only where an M8 strap of each supply crosses the strip's M7, which reaches down to their rails. M8 must therefore alternate from a VSS strap over the south strip to a VDD strap over the north strip, an even number of straps. Fourteen of each supply at 1.9 um on a 5.8 um pitch are the widest that fit in the core's 80.7 um. Thirteen VDD straps of 2.0 um on a 6.0 um pitch leave the north strip without VDD.

Candidates
^^^^^^^^^^

Each candidate was built as a scratch build of the grade's top and judged by the sign-off command's ``power`` and ``ir`` checks, with the partition's own power of 23.39 mW on each copy. The hand and calibrated figures are at that power.

=========== ================================================== ========= ============= ============= ========
candidate   grid                                               hand,     calibrated,   measured,     power
                                                               VSS       VSS / VDD     VSS / VDD
=========== ================================================== ========= ============= ============= ========
release 1.3 four M9 straps, M8 1.6 um at 5.4 um                1.36%     1.48 / 1.31%  1.48 / 1.31%  194.2 mW
A           six M9 straps at 1.6, 4.6 and 7.6 um either side,  1.24%     1.41 / 1.24%  1.40 / 1.22%  194.3 mW
            M8 as before, run out to the die's edges
B           six M9 straps, M8 2.0 um at 6.0 um to the edges    1.18%     1.34 / 1.21%  1.30 / 8.98%  194.3 mW
            (14 VSS, 13 VDD)
C (chosen)  six M9 straps, M8 1.9 um at 5.8 um to the edges    1.20%     1.36 / 1.20%  1.31 / 1.16%  194.1 mW
            (14 of each)
=========== ================================================== ========= ============= ============= ========

The measured figures are those of runs top-grid-9600-0 to top-grid-9600-3. Grid A meets the target by 0.005 points only. Grid B fails on VDD in the north strip, which no VDD M8 strap crosses, and shows what the widest M8 gives VSS. Grid C reads 1.3069% on VSS and 1.1609% on VDD, so 10% more SRAM power gives about 1.38% and 1.23%. The calibrated figures lie 0.02 to 0.05 points above the measured ones, the most where M8 changed, so the M8 term understates what a wider M8 gains and the method errs on the safe side.

On grid C the top routes with no router violation, and the sign-off command reads +3.3 ps of setup and +4.1 ps of hold (run top-grid-9600-4). The clean run gave the same layout and figures, 1.31% on VSS and 1.16% on VDD at 194.1 mW (run top-9600-3). Its global route ends with 4 tracks of overflow, one more than on release 1.3's grid on the same build. The grid changes nothing on M1 to M7 but the V7 arrays on the existing M7 straps, so the extra track comes from the placement, which moves with any change of the floorplan's database.

The bump grid and its feed points, the M7 straps of the mesh and of the partitions' grids, the partition's own grid, the spine band, the top's signal layers (M1 to M7) and the grid of the hub and the channels are unchanged. Releases 1.1 and 1.2 keep their grids and layouts, and they hold the same 0.02 points below the 1.5% share (1.48% on VSS) on the same SRAM estimate. Their margin does not cover 10% more SRAM power, which would take them to about 1.56%.

Risks
~~~~~

- The top's ``dfi_*`` input paths into the partitions meet by the fewest ps at the top (+5.9 ps in the trial's flow), because they carry about 118 ps of hold buffers that the partitions' late capture needs, at their full delay at the slow corner. The period loses 104 ps and the budget gives back 41 ps, so their window is 63 ps shorter than at the 8533 grade. The top's sign-off reads them with the partitions' own arcs, and flat timing with their real wire.
- On the grid of release 1.4 the top's worst setup path is ``ch7_dfi_rddata_en`` at +3.3 ps (run top-9600-3), where the trial's placement gave +8.8 ps. A change of the top's floorplan database moves its placement and can take this margin.
- The stage margins rest on the grade's own layouts. The tree's margin also sets how much the tree's repair does, so a refit that moves it must be checked on a build, as the fit here was.
- The top's VSS drop keeps 0.19 points of its share on grid C, enough for 10% more SRAM power. A workload with more activity than the partition's ``test=workload`` raises both drops in proportion.

Release 1.5: port faults
------------------------

Five cases at the top's ports went against the interface specification in releases 1.1 and 1.2 and at the 9600 grade. Each is mended at its cause in release 1.1's RTL. Release 1.2's patch touches none of the mended lines and applies unchanged, and the grade builds on the patched sources. Each fault has a test in the testbenches that failed on the earlier RTL (record port-faults-1).

============================== ================================================================ ==========================================
fault                          mend                                                             test
============================== ================================================================ ==========================================
training data after a time-out read data with no DFI read of the lane outstanding is training    partition ``offset``: ``test_timeout_flush``
                               data, in or out of the window; the window is held 16 cycles
                               after a time-out, past the read path of a burst the gate let in
failed offset step             a time-out or an out-of-range result of the offset part clears   partition ``offset``: ``test_offset_fail``
                               both trained flags, so the window stays requested
drift move of 0 codes          a lane moves only with a move of one code or more; the alarm and partition ``drift``: ``test_drift_zero_move``,
                               ``ERR.drift_limit`` count limited lanes that wrote a shadow      ``test_drift_all_unreachable``
traffic sent before the grant  the drain and the capture reset also wait 64 cycles after the    partition ``reset_lane``:
                               last DFI command sent to the CA slice, longer than the memory's  ``test_traffic_before_grant``
                               read and write latencies
short ``presetn`` pulse        the ``phy_clk`` side keeps its view of ``presetn`` down until it top ``rst_apb``: 16 pulses with the
                               has seen ``pclk_ready`` low                                      window model on
============================== ================================================================ ==========================================

The drain's 64 cycles after the last command are the span in which training's own reads must return, so the enables of a read or write are taken at any latency at which the memory's reads can be trained. The 16 cycles of the time-out hold cover the largest offset (``RD_FIFO_DEPTH``, 12 edges from the ``rclk`` edge to the read register) and the DBI stage, counted from the cycle in which the read timed out.

The changes add 13 flops to each partition (a 6-bit command count, a 5-bit hold count, the pulse that clears the trained flags and a second lane's written flag) and one to the top. Each layout is built again in full from the mended RTL on the unchanged floorplans, grids, pins and settings: release 1.1's partition and top, release 1.2's ECO on the new partition, and both levels of the grade. No ECO or metal script was written for the mend, and release 1.2's ECO stage runs as before on the new partition.

