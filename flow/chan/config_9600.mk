# the partition at the LPDDR5X-9600 speed grade: release 1.1's settings, with the grade's own
# where it differs; make passes GRADE=9600, which points the build folder and constraints to the
# grade's
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
