export DESIGN_NAME     = drumfish_chan
export DESIGN_NICKNAME = drumfish_chan
export PLATFORM        = asap7

CHAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHAN_FLOW := $(CHAN_ROOT)/flow
include $(CHAN_ROOT)/build/tech/tech.mk

# libraries and corners
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIBS) $(TECH_SRAM_LIB)
export FAST_LIB_FILES = $(TECH_FAST_LIBS) $(TECH_SRAM_LIB)
export ADDITIONAL_LEFS = $(TECH_SRAM_LEF)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIB)

# technology set-up
# The platform assigns these two after this file is read, so they are overridden.
override export DONT_USE_CELLS = $(TECH_DONT_USE)
override export MAKE_TRACKS    = $(TECH_MAKE_TRACKS)
export LAYER_PARASITICS_FILE = $(TECH_SET_RC)
export HOLD_BUF_CELL         = $(TECH_HOLD_BUFFER)
export TIEHI_CELL_AND_PORT   = $(TECH_TIE_HIGH)
export TIELO_CELL_AND_PORT   = $(TECH_TIE_LOW)
export MIN_ROUTING_LAYER     = $(TECH_MIN_SIGNAL_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_MIN_CLOCK_LAYER)
export MAX_ROUTING_LAYER     = $(TECH_PARTITION_MAX_LAYER)

# netlist and constraints
# scan_en and scan_mode stay free in the layout, so that shift paths get hold repair.
export SYNTH_NETLIST_FILES ?= $(CHAN_ROOT)/build/chan/synth/synth.v
export SDC_FILE            ?= $(CHAN_ROOT)/constraints/chan_func.sdc
export SDC_SCAN_FREE        = 1

# floorplan
export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 0.385
export CORE_MARGIN         = 1.08
export CHAN_SOUTH_BAND     = 15
export CHAN_SRAM_CHANNEL   = 22
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.62
export POST_FLOORPLAN_TCL  = $(CHAN_FLOW)/chan/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(CHAN_FLOW)/scan_swap.tcl
export PDN_TCL             = $(CHAN_FLOW)/chan/pdn.tcl

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CHAN_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(CHAN_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(CHAN_FLOW)/place_slack.tcl

# clock tree, routing and fill
# Each stage that adds cells ends by joining their supply pins to the grid. A script
# that takes over one of these hooks must source supplies.tcl at its end.
export POST_CTS_TCL          = $(CHAN_FLOW)/supplies.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHAN_FLOW)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(CHAN_FLOW)/supplies.tcl
export POST_FILLCELL_TCL     = $(CHAN_FLOW)/supplies.tcl

# stage margins (ps)
# Placement slack less CHAN_PLACE_SETUP_MARGIN stands against the signed-off slack; the
# other two are repair targets from the tree onwards. First values, to be corrected from
# the record of the first signed-off run.
export CHAN_PLACE_SETUP_MARGIN = 30
export SETUP_SLACK_MARGIN      = 20
export HOLD_SLACK_MARGIN       = 15

export NUM_CORES = 4
