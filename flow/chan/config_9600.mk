# the partition at the LPDDR5X-9600 speed grade: release 1.1's settings, with the grade's own
# where it differs; make passes GRADE=9600, which points the build folder and constraints to the
# grade's
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The outline is the 8533 grade's, which the ECO's registers and the shorter clock fill further.
export CHAN_START_UTILIZATION     = 53.7
export CHAN_START_UTILIZATION_MAX = 56

# stage margins (ps)
# Fitted at the grade with release 1.1's rule (a stage's optimism against the signed-off WNS
# plus 15 ps). The tree's margin is its repair's aim as well: fitted at -1 the tree repaired
# too little for global route's repair to recover, so it stands at 13, inside the window.
# Placement does not repair setup, so its margin is only read by the check; it is fitted on
# run grade-fit-6, where the placed WNS read 41.5 ps over the signed-off WNS.
export CHAN_PLACE_SETUP_MARGIN        = 56
export CHAN_TREE_SETUP_MARGIN         = 13
export CHAN_GLOBAL_ROUTE_SETUP_MARGIN = 12
