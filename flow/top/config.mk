export DESIGN_NAME     = drumfish_top
export DESIGN_NICKNAME = drumfish_top
export PLATFORM        = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow
TOP_CHAN_VIEWS := $(TOP_ROOT)/build/chan/views
include $(TOP_ROOT)/build/tech/tech.mk

# libraries and corners
# The partitions are hardened blocks, read through their abstract and one timing view a corner.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(TECH_SLOW_LIBS) $(TOP_CHAN_VIEWS)/drumfish_chan_slow.lib
export FAST_LIB_FILES  = $(TECH_FAST_LIBS) $(TOP_CHAN_VIEWS)/drumfish_chan_fast.lib
export ADDITIONAL_LEFS = $(TOP_CHAN_VIEWS)/drumfish_chan.lef
export ADDITIONAL_LIBS = $(TOP_CHAN_VIEWS)/drumfish_chan_slow.lib

# technology set-up
# The platform assigns these two after this file is read, so they are overridden.
override export DONT_USE_CELLS = $(TECH_DONT_USE)
override export MAKE_TRACKS    = $(TECH_MAKE_TRACKS)
export LAYER_PARASITICS_FILE = $(TECH_SET_RC)
# The platform gives M8 and M9 no resistance, which stops the final report's drop
# analysis. The set-up's RC file carries the extraction rules' figures for both.
export PRE_FINAL_REPORT_TCL  = $(TECH_SET_RC)
export HOLD_BUF_CELL         = $(TECH_HOLD_BUFFER)
export TIEHI_CELL_AND_PORT   = $(TECH_TIE_HIGH)
export TIELO_CELL_AND_PORT   = $(TECH_TIE_LOW)
export MIN_ROUTING_LAYER     = $(TECH_MIN_SIGNAL_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_MIN_CLOCK_LAYER)
export MAX_ROUTING_LAYER     = $(TECH_TOP_MAX_LAYER)

# netlist and constraints
# scan_en and scan_mode stay free in the layout, so that shift paths get hold repair.
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/top/synth/synth.v
export SDC_FILE            ?= $(TOP_ROOT)/constraints/top_func.sdc
export SDC_SCAN_FREE        = 1

# floorplan
# The floorplan script derives the die from the partition's abstract, the hub's cell
# area, the channels and the strips. CORE_UTILIZATION only starts the stock step.
export CORE_UTILIZATION    = 50
export CORE_MARGIN         = 0.54
export TOP_HUB_UTILIZATION = 52
export TOP_CHANNEL         = 10
export TOP_CHANNEL_LIMIT   = 12
export TOP_STRIP_ROWS      = 13
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.27
export MACRO_PLACE_HALO    = 0 0
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/top/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL             = $(TOP_FLOW)/top/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/top/pdn_release.tcl

# bump grid of the integration notes, from the die's lower left corner (um)
export TOP_BUMP_PITCH   = 40
export TOP_VDD_BUMP_X   = 20
export TOP_VSS_BUMP_X   = 40

# placement
# Port buffers are the BUFx4 in LVT that the partition's port budgets count on.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/top/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW)/top/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/top/place_report.tcl

# stage margins (ps)
# First values, as for the partition, to be corrected from the first signed-off run.
export TOP_PLACE_SETUP_MARGIN = 30
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

export NUM_CORES = 4
