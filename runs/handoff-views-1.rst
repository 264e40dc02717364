Hand-off views read back against each level
===========================================

Run handoff-1: ``make handoff`` on the design and flow of commit 15aba03, which rebuilt both levels
from synthesis to GDS, wrote the partition's views and the top, and collected each level's views in
``build/handoff/LEVEL`` with a manifest. The rebuilt layouts read as those of the sign-off runs in the
flow's final reports: the partition +38.4 ps setup at SS and +6.1 ps hold at FF (chan-run3: +38.6 and
+5.3), the top's ``phy_clk`` group +18.8 ps at SS and +5.8 ps hold at FF, with 23,340 own cells
(top-run2: +18.1, +5.5, 23,347). A second ``make handoff`` from an
empty build folder took 8 min 11 s with routing on four threads and wrote the same views, netlists and
SPEF byte for byte, and GDS files of the same geometry.

::

    abstract: 188.190 x 73.710 um, band above 49.140 um open on M6, 18 M6 supply straps
    abstract: drumfish_top, 1630.854 x 81.810 um, M9 open beside 81 supply straps
    timing view: drumfish_top, slow corner, extracted parasitics, propagated clocks; 112 outputs held constant
    MANIFEST PASS drumfish_chan: 13 files in build/handoff/drumfish_chan
    MANIFEST PASS drumfish_top: 17 files in build/handoff/drumfish_top

``make check-handoff`` then read each of the six timing views once in OpenSTA, under a wrapper with the
level's ports, and compared eleven ports of the partition and ten of the top with the level's own timing at
the same corner: the hand-off netlist on the hand-off SPEF, with the functional constraints read as the views
were written. An output is compared by its latest and earliest arrival after the clock edge at the clock
port, and an input by its setup and hold slack with an input delay of 0. The ports cover the DFI in both
directions, the collect bus, write data, delay codes and CA, read data and valid on both read clocks, and
APB at the top.

The first comparison missed by up to 17.1 ps in the partition and 86.5 ps at the top, always on outputs and
always by 5%: the view's clock-to-output was the level's late arrival divided by 1.05 and its early arrival
divided by 0.95, while every setup and hold arc agreed within 0.5 ps. The views carry their delay and clock
tree arcs without the on-chip variation and their check arcs with it. The top's own constraints derate every
cell by 5%, partitions included, so the top has always timed the partitions as built, and the same holds
for a chip that derates the views as the specification asks. The check now derates cell delays by 5% in the
view's session, and the integration notes tell the chip to do the same. A trial with ideal clocks read the
outputs some 237 ps early, because the views give the clock insertion as clock tree arcs, which count only
on a propagated clock. The notes say that too.

::

    port                       kind     clock      figure                        level       view     diff
    apb_prdata[0]              output   pclk       clock-to-output, late        1863.2     1865.6      2.3
    ch0_dfi_wrdata[0]          input    phy_clk    hold slack                   -350.7     -350.6      0.0
    HANDOFF PASS drumfish_top slow: 10 ports within 5 ps

============= ================================== ================================ ======
level, corner outputs, before the derate         outputs, with the derate         inputs
============= ================================== ================================ ======
partition, SS 17.1 ps (``dfi_rddata[0]``, late)  0.2 ps (``dfi_rddata[0]``, late) 0.1 ps
partition, TT 12.4 ps (``dfi_rddata[0]``, late)  0.2 ps (``dfi_rddata[0]``, late) 0.1 ps
partition, FF 9.7 ps (``dfi_rddata[0]``, late)   0.3 ps (``tx0_dq[0]``, late)     0.1 ps
top, SS       86.5 ps (``apb_prdata[0]``, late)  2.3 ps (``apb_prdata[0]``, late) 0.1 ps
top, TT       64.1 ps (``apb_prdata[0]``, early) 1.3 ps (``apb_prdata[0]``, late) 0.5 ps
top, FF       51.6 ps (``apb_prdata[0]``, late)  1.0 ps (``apb_prdata[0]``, late) 0.4 ps
============= ================================== ================================ ======

Each figure is the largest difference between the view and the level over the compared ports. Inputs
differ by the same amount with and without the derate.

The check passes within its 5 ps tolerance at every level and corner. ``make check-handoff-fails`` offers the
partition's fast view as its slow one and is seen to fail (21 arcs beyond 5 ps, the first
``dfi_rddata[0]`` late by 154.3 ps).

Run handoff-2 then put the views next to the sign-off command's own extraction. The command ran on the layouts
of handoff-1 with ``--only slack,clocks,electrical`` for the partition and ``--only slack,clocks`` for the
top, each passing with the figures of its last whole run (+38.6 ps setup and +5.3 ps hold for the partition,
+18.1 and +5.5 ps for the top). Timed on those runs' parasitics, the partition's own arcs moved by at most 3.1
ps from its views, but the top's moved by up to 32.1 ps on the arcs of the west channels (29 to 32 ps on
channels 0 and 3, against 3 to 6 ps on channels 4 and 7) and by 138.1 ps on the setup of ``apb_paddr[2]``,
whose ``pclk`` runs in from the west edge. The top's long clock runs read slower on the sign-off command's
extraction than on the flow's, as the top's flow settings already note for the trunk. ``make handoff-views``
therefore takes ``HANDOFF_CHAN_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``, sign-off run folders whose report names
the same DEF by its checksum, copies their SPEF into the sets and writes the top's timing views on it. Offered
the top's run for the partition, it stops:

::

    MANIFEST FAIL sign-off run: build/signoff-handoff/top read another layout than build/chan/final/final.def

With both runs given, ``make check-handoff`` passes again.

============= ========================================= ===============================================
level         views on the flow's SPEF, timed on the    views and SPEF of the sign-off runs, SS, TT and
              sign-off SPEF at SS                       FF
============= ========================================= ===============================================
partition     3.1 ps (``dly_rd1[5]``, late)               3.1 ps (``dly_rd1[5]``, late, SS)
top           138.1 ps (``apb_paddr[2]``, setup)          1.0 ps (``apb_prdata[0]``, late, TT)
============= ========================================= ===============================================

The partition's views stay those that the top was built with, on the flow's extraction, so its 3.1 ps is the
difference between the two extractions inside the partition.

The following were not checked:

- the views in the shift mode;
- ports other than those listed, and rise and fall apart (each figure is the worst of both);
- input slews other than 0 and loads other than 4 fF, which read the views' tables elsewhere;
- the partition's views written on the sign-off command's extraction, since the top is built with views on
  the flow's;
- the LEF abstracts in a router other than the top's own flow;
- the GDS beyond its cells (the top's GDS holds the partition's layout, 296,995 shapes in
  ``drumfish_chan``, and an empty ``fakeram_256x64``).

The views of the SRAM paths rest on its typical-only view and are estimates.

Views of the signed-off layouts (handoff-3)
-------------------------------------------

After the clean ``make signoff`` run, ``make handoff HANDOFF_CHAN_SIGNOFF=build/signoff/drumfish_chan
HANDOFF_TOP_SIGNOFF=build/signoff/drumfish_top`` wrote both sets from its layouts at commit 9b24f5c, on a
copy of that run's build. The flow settings had changed only in report-only margins, so the top was built
again to the same DEF, whose checksum the target matched against the sign-off run before it took the run's
parasitics. The sets hold 13 files for the partition and 17 for the top, each with a manifest beside them:

.. code-block:: text

   drumfish_chan: .gds .lef .v, _slow/_typical/_fast .lib and .spef, _slow/_fast .clocks, _func/_shift .sdc
   drumfish_top:  .gds .lef .v, _slow/_typical/_fast .lib and .spef, _func/_shift .sdc,
                  slice_ca, slice_dq, slice_strobe .lef and .lib
   MANIFEST PASS drumfish_top: 17 files in build/handoff/drumfish_top
   HANDOFF PASS every level and corner

``make check-handoff`` read every Liberty view back and compared its arcs with the level's own timing at the
same corner, with the 5% derate and propagated clocks. The largest difference was 4.9 ps (partition, SS),
3.5 ps (partition, TT), 2.6 ps (partition, FF), and 0.8, 1.0 and 0.9 ps at the top. The shift mode was not
compared, as before.
