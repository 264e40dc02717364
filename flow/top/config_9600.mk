# the top at the LPDDR5X-9600 speed grade: release 1.1's settings, with the grade's own where
# it differs; make passes GRADE=9600, which points the build folder, the partition's views and
# the constraints to the grade's
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# bus budgets at the grade, split from the trial's arrivals (see the partition's constraints)
export TOP_BUS_INPUT_BUDGET = 580

# stage margins (ps)
# Release 1.1's placement and tree margins lie in the check's window at the grade. Global
# route does not repair, and reads the grade's dfi input paths about 40 ps worse than
# sign-off, so only its margin is fitted again.
export TOP_GLOBAL_ROUTE_SETUP_MARGIN = -28

# power grid
# Six M9 straps under each bump column, in place of two, for the grade's higher current
# (plan, Top grid at the grade). The sign-off configuration feeds the four inner straps at
# the bump, and the outer two reach it through M8, which runs out to the die's edges so that
# the last VDD column's outer strap lands on it.
export TOP_M9_OFFSETS  = -7.6 -4.6 -1.6 1.6 4.6 7.6
export TOP_M8_TO_EDGES = 1
# 14 M8 straps of each supply, as wide as the core takes them 1.0 um apart. The strips' stacks
# need a strap of each supply over them, so the count stays even, from VSS over the south strip
# to VDD over the north strip.
export TOP_M8_WIDTH    = 1.9
export TOP_M8_PITCH    = 5.8
export TOP_M8_OFFSET   = 1.21
