Power grid between the levels (top-grid-0 to top-grid-2)
========================================================

The top failed its static IR drop at 4.49% on VDD and 4.80% on VSS against 1.5% (top-run2). The worst
nodes were the centres of the partitions' M6 supply straps. These runs judged each grid with the sign-off
command's ``power`` and ``ir`` checks alone, each in a folder of its own, on a layout built to GDS from the
grid's scripts. The partition's power came from a configuration that gives the command the partition's
own figure (32.10 mW, then 32.14 mW on the redesigned partition), because the command takes a block's
power from that block's run only when the run is whole.

Cause
-----

The command puts each partition pin shape's share of the partition's current at the shape's centre. All
nine straps of a rail have their centre on the partition's centre line, so 45.9 mA of a rail enter the
top there. Each share runs sideways along the 0.288 um strap to the nearest V6 arrays (6 cuts), two M7
straps carry nearly the whole partition's current to M8, and M8 carries it sideways to the M9 straps
40 um apart. The worst VDD node on the redesigned grid shows the pattern (run top-grid-2,
``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``)::

    u_chan6,VDD,M1,1327.8870,28.3700,0.685528
    M6,1326.3400,28.3700,M6,1327.8870,28.3700,2.837e-03
    M6,1327.8870,28.3700,M6,1331.7400,28.3700,2.120e-03
    M6,1326.3400,28.3700,M7,1326.3400,28.3700,1.959e-03

The strap's 4.96 mA enter at one node and leave by the V6 arrays 1.55 um west and 3.85 um east of it.
The partition's cells draw the same current at each of the 86 crossings of the strap with their M5
straps. The sign-off configuration also fed the top over its whole M9 straps, while the plan feeds it at
the bumps. The configuration now lists the bumps as the command's feed points (``power.sources``).

Fix
---

The plan (Power grid) works the drop out by hand both ways. The redesign follows from it:

- the partition's M6 straps are 0.544 um wide, the widest width of the layer's table, with 14 cuts in a
  V6 array, in place of 0.288 um;
- over each partition the top's M7 stands at 5.4 um a rail, on the mesh's lines and halfway between them,
  in a grid of the partition's own, while the strips keep the mesh's 10.8 um;
- M8 stands at 5.4 um a rail in place of 10.8 um;
- each bump column has two M9 straps of 2.0 um, 1.6 um either side of its centre line, in place of one of
  1.6 um. The grid builder takes one strap set a layer, so ``flow/top/pdn_release.tcl`` copies the west
  strap, its pin and its V8 arrays east.

Results
-------

=========== ================================================= ============ ============ ============ ============
run         grid                                              VDD, pins    VSS, pins    VDD, bumps   VSS, bumps
=========== ================================================= ============ ============ ============ ============
top-grid-0  as top-run2                                       4.49%        4.80%        7.13%        6.56%
top-grid-1  wide M6 straps, M8 at 5.4 um                      2.49%        2.35%        --           --
top-grid-2  and M7 at 5.4 um over the partitions, two M9      --           --           2.07%        2.34%
            straps a bump
=========== ================================================= ============ ============ ============ ============

"Pins" feeds the top over its whole M9 straps, the command's default, and "bumps" at the bump points. In
top-grid-1 the partitions' grids replaced the mesh's M7 over them rather than adding to it, so M7 stood
at 10.8 um there, shifted by 5.4 um. The partition's own drop on the wide straps is 0.26% (0.28% before).

The project's own check, ``make check-ir-spread`` (``scripts/ir_spread.py``), solves the top's grid from
M2 to M9 with the bumps as feeds, draws each partition's current at each crossing of its M5 and M6
straps, draws the top's own cells at their rails and adds the partition's own drop. It takes the command's
0.401 ohm a square for M8 and M9, above the kit's extraction rules (0.338 and 0.356).

=========== ============================== ============================== ================================
run         VDD, top + partition           VSS, top + partition           lumped cross-check, VDD and VSS
=========== ============================== ============================== ================================
top-grid-0  1.44% + 0.28% = 1.71%          1.55% + 0.26% = 1.81%          6.30%, 6.48%
top-grid-2  0.71% + 0.26% = 0.97%          0.81% + 0.26% = 1.08%          2.41%, 2.56%
=========== ============================== ============================== ================================

On top-grid-0 the worst spread nodes were the ends of partition straps near the bump columns. On top-grid-2 the worst spread node is
no longer on a partition but on the top's M2 rails at the hub's north edge, and every partition's straps
drop 3.0 to 4.2 mV. The lumped cross-check puts the current where the command puts it and reads within
about 15% of the command's own figures, so the command's remaining miss of 2.07% and 2.34% comes from
that placement of the current. ``signoff/pending`` lists it with a ``tool:`` reason, and the own check
stands in for it. ``make check-ir-spread-fails`` shows the check failing on the layout with the M9 straps
over ``u_chan3`` removed (8.57% on VDD).

Not checked here: DRC and routing of the redesigned top and the partition's whole sign-off, which the
next sign-off runs carry; the effect of M1 rails and cell pins, which the own check leaves out.
