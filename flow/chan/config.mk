export DESIGN_NAME     = drumfish_chan
export DESIGN_NICKNAME = drumfish_chan
export PLATFORM        = asap7

CHAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHAN_FLOW := $(CHAN_ROOT)/flow
# a speed grade (GRADE on make's command line) builds in a folder of its own
CHAN_BUILD_DIR := $(CHAN_ROOT)/build$(if $(GRADE),/$(GRADE))
include $(CHAN_BUILD_DIR)/tech/tech.mk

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
export SYNTH_NETLIST_FILES ?= $(CHAN_BUILD_DIR)/chan/synth/synth.v
export SDC_FILE            ?= $(CHAN_ROOT)/constraints/chan_func$(if $(GRADE),_$(GRADE)).sdc
export SDC_SCAN_FREE        = 1

# floorplan
export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 0.385
export CHAN_CORE_WIDTH     = 186.03
export CHAN_CORE_HEIGHT    = 71.55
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
# Release 1.2's ECO spreads its new cells at a lower density than the flow's, because the
# register file around their loads is full and a dense cluster there leaves the detailed
# router more nets than tracks.
export ECO_PLACE_DENSITY      = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CHAN_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(CHAN_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(CHAN_FLOW)/place_slack.tcl

# stage margins (ps)
# Each stage's setup WNS less its margin must lie within 30 ps below the signed-off WNS. A
# margin is the stage's measured optimism against the signed-off WNS plus 15 ps, fitted on
# run chan-fit-1, and the setup repairs of the tree and global route stages aim at theirs.
# Placement does not repair setup: it times with ideal clocks, so the bus inputs, whose
# budgets count from the mean clock arrival, read better there than after the tree, and
# the later stages repair them on real clocks.
export CHAN_PLACE_SETUP_MARGIN        = 51
export CHAN_TREE_SETUP_MARGIN         = -5
export CHAN_GLOBAL_ROUTE_SETUP_MARGIN = 6

# hold repair target (ps)
# The margin covers the 4 to 6 ps by which hold inside a partition reads worse in flat
# timing than alone. A wider one pads nearly every scan input, whose slack lies mostly
# between 5 and 20 ps.
export HOLD_SLACK_MARGIN = 6

export NUM_CORES = 4

# clock tree
# Each stage that adds cells ends by joining their supply pins to the grid. A script
# that takes over one of these hooks must source supplies.tcl at its end. The tool
# include gives the tree builder's limits of skew and clock slew (CHAN_TREE_LIMITS) and
# the options of hold repair (CHAN_HOLD_REPAIR_ARGS).
export PRE_CTS_TCL            = $(CHAN_FLOW)/chan/cts_prepare.tcl
export CTS_ARGS               = -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L $(CHAN_TREE_LIMITS)
export CHAN_SRAM_CLOCK_LEVELS = 3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHAN_FLOW)/chan/cts.tcl
export CHAN_SDC_FILE         := $(SDC_FILE)

# global route
# Over the SRAMs, which block M1 to M4, M6 is the only layer across, so it keeps the
# smallest reserve; M2 keeps the largest for pin access.
export PRE_GLOBAL_ROUTE_TCL       = $(CHAN_FLOW)/chan/route.tcl
export CHAN_GRT_LAYER_ADJUSTMENTS = M2 0.3 M3 0.2 M4 0.2 M5 0.15 M6 0.1
export SKIP_INCREMENTAL_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL      = $(CHAN_FLOW)/chan/route_repair.tcl

# detailed route and fill
# The tool include takes over the hook after detailed routing with a repair of the ends
# that extraction takes below CHAN_ROUTED_HOLD_MARGIN.
export POST_DETAIL_ROUTE_TCL   = $(CHAN_FLOW)/supplies.tcl
export CHAN_ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_FILLCELL_TCL       = $(CHAN_FLOW)/supplies.tcl

# final layout
# The kit's SRAM abstract comes without a layout, so its cell stays empty in the GDS.
export PRE_FINAL_REPORT_TCL  = $(CHAN_FLOW)/chan/port_budgets.tcl
export POST_FINAL_REPORT_TCL = $(CHAN_FLOW)/chan/final.tcl
export GDS_ALLOW_EMPTY       = fakeram_256x64
