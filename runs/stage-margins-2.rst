Stage margins of release 1.1 (chan-fit-1, top-fit-1, chan-fit-2, top-fit-2)
===========================================================================

Release 1.0 set the top's margins from top-run3 and then checked them on the same run, and no stage
repaired to them. Its placement read 76 ps better than sign-off, because the top timed with ideal clocks
while the partitions' views carry their own insertion.

Cause and fix
-------------

Before the tree the top now times the partition pins at the trunk's latency (325 ps) and the hub's
registers at that plus the partition's own mean insertion from its view, as the tree will give them at the
slow corner. The placement report reads the bus budgets, as the placement's repair and the later stages do.
Each stage's setup repair aims at its margin, at both levels. The partition's placement and the top's
global route do not repair setup, and the flow settings say why.

These changes and those of the top's routing (record top-overflow-1) move both layouts, so the margins
were fitted after them, on one build of commit e3d4078 (chan-fit-1, top-fit-1), each as the stage's
optimism against that build's signed-off WNS plus 15 ps. The sign-off figures are the command's slack check
alone (``--only slack``). A second build with the fitted margins (commit c3f8e6f, chan-fit-2 and top-fit-2)
was checked with ``scripts/check_margins.py`` before the clean run.

Results
-------

============== ============ ============ ============ ============ ============ ============
stage          partition    partition    partition    top          top          top
               fit-1 WNS    margin       fit-2 less   fit-1 WNS    margin       fit-2 less
                                         margin                                 margin
============== ============ ============ ============ ============ ============ ============
placement      63.0         51           12.0         51.6         33           13.5
clock tree     7.0          -5           12.0         34.8         16           16.0
global route   17.4         6            11.4         35.0         16           4.3
sign-off       26.9                      29.1         34.0                      32.3
window                                   -0.9 to 29.1                           2.3 to 32.3
============== ============ ============ ============ ============ ============ ============

All figures are ps. On fit-2 the partition's stages read 63.0, 7.0 and 17.4 ps and the top's 46.5, 32.0
and 20.3 ps. The top's placement now reads 14 ps better than sign-off, where release 1.0 read 76 ps better.

Each repair now aims at its stage's margin, so each stage leaves about 15 ps of predicted sign-off slack,
and neither level carries the surplus of release 1.0. The partition's sign-off setup fell from +47.9 to
+29.1 ps, because its tree repair had aimed at 20 ps on a stage that reads 22 ps pessimistic.

Not checked: hold margins, which the flow sets as repair targets and the check does not read. The margins
are held unchanged on the clean run of release 1.1, whose check is in record signoff-clean-2.
