Content stamps for the first stages (stamps-1)
==============================================

The partition's floorplan, placement and place check, the partition views, the top's floorplan and
placement, and the ECO's edits, stage and views followed their sources' dates. A second clone of the
repository on the same build has newer sources, so ``make -n`` there listed every stage from the
partition's floorplan on, though the stamps of the later stages already hashed content under paths relative
to the checkout. The fix gives each of those stages a stamp of its own, as the later stages have, with the
build products that an earlier stage makes kept as date prerequisites. The ECO's stage also hashes the
partition's chain list, which placement writes again.

Run stamps-1 built release 1.1, the ECO and the 9600 grade at commit 741bad4 on a build of its own, with
four routing threads, then again with the change. Every final DEF, netlist and SPEF of the six levels and
all twelve partition views came out byte for byte the same. The four GDS files that were written again
differ only in the writer's dates: with the dates of the first build put back, each has the first build's
sha256.

================================================ ============================================================
test                                             result
================================================ ============================================================
``make -n`` of release 1.1, the ECO and its top   21 stamp recipes, then "Nothing to be done"
from a second clone on the same build
``make -n`` of the grade's three levels there    36 stamp recipes and the three grade calls, no stage
the same at the starting commit                  every stage from the partition's floorplan on
28 sources given a new date                      nothing runs
``scripts/check_place.tcl`` changed              the place check alone runs
``flow/chan/floorplan.tcl`` changed              floorplan and placement run, the tree onwards stands
================================================ ============================================================

Not covered: the hand-off steps and the pictures still follow dates. The clean run of release 1.3 (record
``signoff-clean-3.rst``) ran before this change.
