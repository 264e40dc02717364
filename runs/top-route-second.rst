Top second route: views from the routed partition
=================================================

Run top-route-2: the top through detailed routing on the flow of commit aaaa6f4, with the partition's LEF and
Liberty views written from its signed-off routed database (chan-run2's layout) with extracted wires, so the
partition's own clock arrivals (182.8 ps mean after its pin at SS) replace the 250 ps assumed in top-route-1.
The hub's tree is balanced to the partitions on extracted figures and hold is repaired after extraction.

==================================== ============== ==============
figure                               top-route-1    top-route-2
==================================== ============== ==============
setup WNS, SS (ps)                   -29.9          +6.6
hold WNS, FF (ps)                    -44.1          +3.3
router DRC markers                   18             0
latest phy_clk insertion, SS (ps)    616            542.5
trunk skew between partitions (ps)   --             7.2
hub mean less partition mean (ps)    +12.5          +1.1 (SS), -10.4 (FF)
worst bc / cl at a partition pin     578 / 486      601 / 531 (budget 620 / 630)
most M6 nets over a partition        114            117 of 287 usable
==================================== ============== ==============

A sign-off run limited to the layout and timing checks (top-1: slack, electrical, placement, routing, grid,
macros, among others) passed each of them, failing only on rows of the pending list that no longer fail.
The whole sign-off of the top has not run: its bench is not complete, and flat timing across both levels,
the top's IR drop and its DRC and LVS decks have not been read. The global route ended with 250 tracks of
overflow on 249 edges, none short of tracks, which detailed routing cleared.
