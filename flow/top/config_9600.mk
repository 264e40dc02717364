# the top at the LPDDR5X-9600 speed grade: release 1.1's settings, with the grade's own where
# it differs; make passes GRADE=9600, which points the build folder, the partition's views and
# the constraints to the grade's
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# bus budgets at the grade, split from the trial's arrivals (see the partition's constraints)
export TOP_BUS_INPUT_BUDGET = 580

# stage margins (ps)
# Release 1.1's placement and tree margins lie in the check's window at the grade. Global
# route does not repair, and on the six-strap grid reads the grade's worst paths about 12 ps
# worse than sign-off, so its margin, which only the check reads, is fitted on run grade-fit-6.
export TOP_GLOBAL_ROUTE_SETUP_MARGIN = 3
