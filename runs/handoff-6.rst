Partition timing views of the hand-off on the sign-off parasitics (handoff-6)
=============================================================================

Run handoff-5 failed ``make check-handoff`` on the 9600 grade's set by one arc: the partition's slow view
gave ``dfi_rddata[0]`` 5.1 ps later than the partition's own timing on the set's SPEF. The set's SPEF was the
sign-off run's extraction, but its partition timing views were copies of the build views, which the flow
writes on its own extraction. Releases 1.1 and 1.2 passed with the same cause, 4.0 and 4.9 ps off. Writing
the build views on the sign-off parasitics would rebuild every top on new arcs.

``make handoff`` now writes the partition's timing views and clock arrivals of each set with
``flow/views.tcl`` from the final database on the set's own SPEF, one corner a session and from the
functional constraints without the driving cells, as the build views are written. The top's hand-off views
and SDC files read the shipped partition views. Only the abstract is still a copy of the build view. The
build views, the build order and CI are unchanged. ``make check-handoff-timing`` then times each top on its
set's files alone (the top's netlist, SPEF and SDC with the partition's shipped view) at SS and FF in both
modes, and fails on any negative setup or hold slack.

The run built the three sets' layouts at 7c802d5 with this change in an empty build folder, under a mask of
three cores: ``make final-chan``, ``make views-chan final-top``, ``make eco-chan``, ``make views-eco
gds-top-eco``, ``make final-chan-9600`` and ``make views-chan-9600 final-top-9600``. Release 1.1's and 1.2's
final DEF, netlist and SPEF and both releases' partition build views have the sha256 of r12-ref. The grade's layouts
were not compared with a reference. Each of the six configurations then ran ``signoff run CONFIG -j 3 --only
parasitics --out build/signoff/CONFIG`` (3 of 3 items passed, SIGNOFF PARTIAL), and ``make handoff-views``
wrote each set with the ``HANDOFF_*`` variables naming those runs, as ``make handoff`` passes them.
``make check-handoff`` and ``make check-handoff-timing`` then passed on all three sets.

::

    timing view: slow corner, 14 outputs held constant, extracted parasitics, propagated clocks; clock,
      registers, mean, earliest and latest arrival (ps): phy_clk 5733 202.4 163.7 213.2; rclk0 891 129.4
      125.4 133.6; rclk1 891 125.5 116.0 130.9
    HANDOFF PASS build/handoff: every level, corner and mode; largest difference 1.022 ps (drumfish_top-typical)
    HANDOFF PASS build/handoff-eco: every level, corner and mode; largest difference 1.022 ps (drumfish_top-typical)
    HANDOFF PASS build/9600/handoff: every level, corner and mode; largest difference 1.751 ps (drumfish_chan-typical)
    HANDOFF PASS every set

The build views were read once more against the same figures of the partition's own timing, by the
check's view step, to give the figures before the change.

=========== ========================================== ============================== ========================
set         partition view, build (worst arc, SS)      partition view, shipped        largest in the set
=========== ========================================== ============================== ========================
release 1.1 4.0 ps (``dly_rd1[5]``, late)              0.43 ps (SS)                   1.02 ps (top, TT)
release 1.2 4.9 ps (``cl_rdata[0]``, late)             0.49 ps (SS)                   1.02 ps (top, TT)
9600 grade  5.1 ps (``dfi_rddata[0]``, late), fails    1.75 ps (TT, ``bc_addr[0]``)   1.75 ps (partition, TT)
=========== ========================================== ============================== ========================

The build views read late on every partition output, 1.7 to 5.1 ps at the three corners, so the flow's
extraction gives these nets more delay than the sign-off command's. The mean ``phy_clk`` arrival in release
1.1's ``.clocks`` at SS moves from 204.1 ps (build) to 202.4 ps (shipped). The SDC steps of every set agree
to 0.000 ps, as before.

Each top on its shipped set, worst slack and failing endpoints from ``make check-handoff-timing``:

=========== ====== ============= ============ ============= ============ ==============
set         mode   SS setup WNS  SS hold WNS  FF setup WNS  FF hold WNS  failing ends
=========== ====== ============= ============ ============= ============ ==============
release 1.1 func   +33.9 ps      +21.0 ps     +258.6 ps     +3.3 ps      0
release 1.1 shift  +4,866.0 ps   +25.6 ps     +5,360.2 ps   +5.0 ps      0
release 1.2 func   +26.4 ps      +21.0 ps     +254.8 ps     +3.3 ps      0
release 1.2 shift  +4,866.0 ps   +25.6 ps     +5,360.2 ps   +5.0 ps      0
9600 grade  func   +9.9 ps       +16.0 ps     +213.1 ps     +1.3 ps      0
9600 grade  shift  +4,853.2 ps   +20.3 ps     +5,336.9 ps   +1.3 ps      0
=========== ====== ============= ============ ============= ============ ==============

These sit within 2 ps of the sign-off runs on the build views (top-run5 +32.3 and +3.3 ps, top-eco-3 +25.2
and +3.3 ps, top-9600-2 +8.8 and +1.2 ps). ``make check-handoff-timing-fails`` cuts every clock period of
release 1.1's functional SDC at SS by a fifth, and the check fails as it must::

    HANDOFF TIMING FAIL build/handoff func slow: setup WNS -153.6 ps, TNS -6608.1 ps, 183 failing endpoints;
      hold WNS 21.0 ps, TNS 0.0 ps, 0 failing endpoints

``make check-handoff-fails`` and ``make check-handoff-sdc-fails`` still fail as they must on release 1.1's
new set (the fast view offered as the slow one, 21 arcs beyond 5 ps; a budget 20 ps longer, 2 slacks off).

Release 1.2's partition manifest now quotes its own netlist log (65,287 instances, where it had quoted
release 1.1's 64,579): the manifest reads the log folder of its own set, where it had looked in
``build/handoff/logs`` for every set. It also names the views that each top was built with.

Thread count. The partition was routed again from its placement in two scratch folders with
``CHAN_ROUTE_CORES`` 2 and 8. The mask of three cores held the second to three threads, as the router's log
shows (``Using 3 thread(s)``), the same as the build itself. The top was routed again from its placement
with ``NUM_CORES`` 2. All match the build, and r12-ref, routed with eight partition and four top threads
asked for on the full machine, has the same DEF, netlist and SPEF checksums.

=========== =================================== ==================================================================
level       threads used                        result against the build (three threads)
=========== =================================== ==================================================================
partition   2                                   DEF, netlist, SPEF and GDS digest (``scripts/gds_digest.py``) equal
partition   3 (8 asked, held by the mask)       DEF, netlist, SPEF and GDS digest equal
top         2                                   DEF, netlist, SPEF and GDS digest equal
both        8 and 4 asked (r12-ref)             DEF, netlist and SPEF sha256 equal
=========== =================================== ==================================================================

The thread counts are taken out of the stamps of the partition's global and detailed route, the ECO's stage
and the top's tree, global and detailed route. An existing build runs those stages once more on its first
make after the change, because their stamps change: ``make -n final-top eco-chan`` on this build listed the
six stamps as changed and the stages from the partition's global route and the top's tree on.

The hand-off steps and pictures now have content stamps as the other stages have, one for each level of a
set and one for each picture. Once the manifest script changed, a second ``make handoff-views`` of each set
rewrote the two manifests and nothing else. A comment changed in ``flow/handoff.tcl`` then rewrote every file
of the three sets, and all 39 files of each set came out with the digests that their manifests had given
before. With new dates on the hand-off scripts, ``make -n handoff-views`` lists only stamp lines. ``make
image-chan`` wrote the partition's picture, and a second ``make -n image-chan`` lists only its stamp.

Not run: ``make handoff`` as one target (its steps ran one by one with the same variables), the sign-off
command's checks other than parasitics, DRC among them, and the top's and the ECO's pictures. The grade's
layouts were not compared with those of its clean run. Eight routing threads were not run here, because of
the three-core limit that these runs were held to. A new date on the partition's final database or build abstract still
rebuilds the partition's build views and the top from its floorplan under ``make -n``, because those stages
keep them as date prerequisites.
