The top's global-route overflow (top-grt-0 to top-grt-8)
========================================================

The top's global route ended with 164 tracks of overflow on top-run3, which detailed routing then
cleared. Each trial below rebuilt the top from its floorplan to global route on the partition of the
same build, and each was judged at global route. The map is ``scripts/congestion_map.py`` on the
router's congestion report, in tracks over capacity by gcell row and 100 um of x.

Where it stood
--------------

On top-run3 (the release 1.0 build, top-grt-0) all of the overflow lay in the north strip or at the
partitions' north edge, in the west half of the die:

.. code-block:: text

   dir  row (um)      0   100   200   300   400   500   600   700   800   900  1000  1100  1200  1300
   H       80.94      .     2    12     4     7     6     9     6     .     .     .     .     .     .
   H       79.23      .     .    10     4     4     4     5     4     .     .     .     .     .     .
   H       78.09      .     .     1     4     3     2     7     3     .     .     .     .     .     .
   H       77.52      .     1     2     1     2     .     4     .     .     .     .     .     .     .
   V       76.95      .     .     .     3     .     2     .     8     .     8     .     7     .     7
   total 164 tracks on 163 gcell edges (M6 121, M7 43)

The horizontal overflow (M6) ran along the strip between the hub and the west edge. The strip held, on
its 4 um, the DFI port buffers, the phy_clk trunk, the bus repeaters over each partition's bus pins and
APB with its 1,051 repair buffers, which all the way to the hub took the strip's M2 and M4, and whose
repair buffers' nets, unlike APB's own, were free to take M6 as well. The strip's M6 also loses a track
at each M7 supply strap, where the stacks feed its rails. The vertical overflow (M7) stood over the
middle of each partition's bus pins, where some 140 bus repeaters stood ten rows deep and about 20 um
wide, so their wires dropped to the band on few M7 tracks.

Trials
------

============ ================================================================ ======== ============
run          change, on top of the run before unless said                     overflow GRT setup
============ ================================================================ ======== ============
top-grt-0    release 1.0 (top-run3)                                           164      -18.7 ps
top-grt-1    clock latency before the tree, strip repeaters three rows deep,  3,456    -12.2 ps
             the strip's M6 capacity cut by 60% for the global route
top-grt-2    the same without the capacity cut                                375      +2.0 ps
top-grt-3    APB's layers kept on the nets of its repair buffers              302      -17.6 ps
top-grt-4    bus nets on M4 to M7 (three rows deep; ten rows deep: 186)       159      -17.3 ps
top-grt-5    APB in the south strip, bus on M6 and M7 (on M4 to M7: 131)      24       +7.6 ps
top-grt-6    the same, with twice the router's congestion iterations          24       +7.6 ps
top-grt-7    M6 keeps 15% of its tracks for the global route, not 25%         11       +4.8 ps
             (with the strip repeaters 1.6 um above the partitions: 7)
top-grt-8    M6 keeps 10%                                                     3        +25.7 ps
top-grt-9    scan_en left out of the flow's timing, as scan_mode was          5        +18.6 ps
top-grt-10   the trunk 2.6 um above the partitions, not 1.6 um                1        +35.0 ps
============ ================================================================ ======== ============

Cutting the strip's M6 sent the bus wires to the band, but the strip's other nets then overflowed the
rest. The repair buffers' layers and the deeper blocks helped little while APB shared the strip. With APB
in the south strip, whose horizontal tracks the slices' upright drops leave free (M2, M4 and M6 carried
2,400, 3,500 and under 10 um there on top-run3), the north strip carries the bus, the trunk and the DFI
port buffers only. The bus kept M6 and M7: on M4 its wires spread into the strip's cell rows and the
channels. M6 carries no pin of a cell or a partition at the top, so it keeps a tenth of its tracks for
the global route, as in the partition.

Fix
---

- APB, ``pclk`` and ``presetn`` enter at the south end of the west edge and run in the south strip
  (``flow/top/pins.tcl``, ``TOP_PCLK_HEIGHT``).
- APB's layers are given again after each repair, following its nets through every buffer and inverter
  (``apb_layers`` in ``flow/top/bus.tcl``).
- The strip's bus repeaters stand ``TOP_BUS_STRIP_ROWS`` = 3 rows deep.
- M6 keeps ``TOP_GRT_M6_ADJUSTMENT`` = 10% for the global route, and the band's usable tracks rise from
  287 to 344.
- The trunk runs ``TOP_TRUNK_HEIGHT`` = 2.6 um above the partitions, above the repeater blocks, whose rows
  it crossed at 1.6 um. The last two horizontal tracks over stood where it met a block.

The flow's constraints also leave ``scan_en`` out of its timing (top-grt-9), as they already did
``scan_mode``, because its path to the scan enables of the pclk flops near the west edge was read against
the phy_clk to pclk crossing bound, while both sign-off modes hold it constant. That moved the global
route's worst path, not its overflow.

On top-grt-10 the map is:

.. code-block:: text

   dir  row (um)      0   100   200   300   400   500   600   700   800   900  1000  1100  1200  1300
   V        3.42      .     .     .     .     .     1     .     .     .     .     .     .     .     .
   total 1 tracks on 1 gcell edges

The vertical track at x = 575 um stands in the south strip under ``u_chan2``'s lane 1 strobe slice, where
the lane clock's root buffer and two port buffers share the M5 tracks between the partition's pins. It
was there on top-run3 as well. Keeping a tenth of M7 as well did not move it, and it stays, one track
over at one gcell edge, for detailed routing to clear.

With the margins fitted, the placement's repair aims at 33 ps rather than 47 ps, and the clean run of release
1.1 (top-run4) ends its global route with 5 tracks over: four at rows 80.4 and 80.9 um, where the trunk
passes the repeater block over ``u_chan2``, and the one under ``u_chan2``. The overflow therefore stays open
at 5 tracks, against 164 before, and detailed routing clears it with no violation left.

Not checked: the trials' sign-off timing, except top-grt-10's (top-fit-1).
