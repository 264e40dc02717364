export DESIGN_NAME     = drumfish_top
export DESIGN_NICKNAME = drumfish_top
export PLATFORM        = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow
# a speed grade (GRADE on make's command line) builds in a folder of its own
TOP_BUILD_DIR  := $(TOP_ROOT)/build$(if $(GRADE),/$(GRADE))
TOP_CHAN_VIEWS := $(TOP_BUILD_DIR)/chan/views

include $(TOP_BUILD_DIR)/tech/tech.mk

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
export TOP_LAYER_RC          = $(TECH_SET_RC)
export TOP_EXTRACTION_RULES  = $(TECH_PLATFORM)/rcx_patterns.rules
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/top/parasitics.tcl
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
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD_DIR)/top/synth/synth.v
export SDC_FILE            ?= $(TOP_ROOT)/constraints/top_func$(if $(GRADE),_$(GRADE)).sdc
export SDC_SCAN_FREE        = 1
export TOP_SDC_FILE        := $(SDC_FILE)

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
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/top/scan_swap.tcl
export PDN_TCL             = $(TOP_FLOW)/top/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/top/pdn_release.tcl

# bump grid of the integration notes, from the die's lower left corner (um)
export TOP_BUMP_PITCH   = 40
export TOP_VDD_BUMP_X   = 20
export TOP_VSS_BUMP_X   = 40
# Six M9 straps under each bump column (plan, Top grid at the grade). The sign-off
# configuration feeds the four inner straps at the bump, and the outer two reach it through M8,
# which runs out to the die's edges so that the last VDD column's outer strap lands on it.
export TOP_M9_OFFSETS   = -7.6 -4.6 -1.6 1.6 4.6 7.6
export TOP_M8_TO_EDGES  = 1
# 14 M8 straps of each supply, as wide as the core takes them 1.0 um apart. The strips' stacks
# need a strap of each supply over them, so the count stays even, from VSS over the south strip
# to VDD over the north strip.
export TOP_M8_WIDTH     = 1.9
export TOP_M8_PITCH     = 5.8
export TOP_M8_OFFSET    = 1.21

# placement
# Port buffers are the BUFx4 in LVT that the partition's port budgets count on.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY          = 0.62
# The trunk's latency to the partition pins at the slow corner, which placement assumes
# before the tree (plan, Clock trees). The hub's registers are then timed at this plus
# the partition's own mean insertion from its view.
export TOP_TRUNK_LATENCY      = 325
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/top/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW)/top/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/top/place_report.tcl

# spine bus
# The broadcast bus, the collect returns and the status lines route on M6 in the band and
# drop to the partitions' pins on M7. Their repeaters stand about 100 um apart, in the
# channels 2 um below the partitions' north edge and in the north strip 1 um above it
# over each partition's bus pins. They are SLVT buffers, which take about a fifth less
# time than LVT ones on these runs. The budgets are the partition's bus port budgets.
export TOP_BUS_LAYERS         = M6-M7
export TOP_BUS_REPEATER       = BUFx16f_ASAP7_75t_SL
export TOP_BUS_REPEATER_DEPTH = 2
export TOP_BUS_STRIP_HEIGHT   = 1.0
export TOP_BUS_STRIP_ROWS     = 3
export TOP_BUS_REPEATER_GAP   = 30
export TOP_APB_LAYERS         = M2-M4
export TOP_BUS_INPUT_BUDGET   = 620
export TOP_BUS_OUTPUT_BUDGET  = 630

# stage margins (ps)
# Each stage's setup WNS less its margin must lie within 30 ps below the signed-off WNS. A
# margin is the stage's measured optimism against the signed-off WNS plus 15 ps, fitted on
# run top-fit-1, and the stage's setup repair aims at it. Global route does not repair
# (see below), so its margin is only read by the check, and is fitted again on run top-run7,
# where the mended partition left global route 19.2 ps pessimistic.
export TOP_PLACE_SETUP_MARGIN        = 33
export TOP_TREE_SETUP_MARGIN         = 16
export TOP_GLOBAL_ROUTE_SETUP_MARGIN = -4

# hold repair target (ps)
# A hold margin over 0 pads thousands of top ports whose hold path is a partition output,
# a port buffer and a few microns of wire, and which meet hold by a few ps.
export HOLD_SLACK_MARGIN = 0

export NUM_CORES = 4

# clock tree
# The tree builder builds the hub's trees with the partitions' pins taken off. cts.tcl
# then lays the phy_clk trunk to the partitions, delays the hub's tree to their mean
# arrival and repairs against the port and bus budgets. The trunk's buffers are SLVT
# against the plan's LVT for clock trees. Its wire runs at the least width on M6, about
# 0.45 ps/um at the slow corner, and with LVT buffers the 720 um from the port to the west
# partitions' pins took about 410 ps on sign-off's extraction, which put their latest
# registers, 195 ps behind the pin, at 608 ps against the 595 ps limit. SLVT buffers take
# about 50 ps off that, for 37 cells.
export PRE_CTS_TCL            = $(TOP_FLOW)/top/cts_prepare.tcl
export CTS_ARGS               = -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L -max_skew 20 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/top/cts.tcl
export TOP_TRUNK_BUFFER       = BUFx24_ASAP7_75t_SL
export TOP_TRUNK_ROOT_BUFFER  = BUFx24_ASAP7_75t_SL
export TOP_TRUNK_LAYERS       = M6-M7
# The trunk runs 2.6 um above the partitions, clear of the strip's bus repeater blocks.
export TOP_TRUNK_HEIGHT       = 2.6
export TOP_TRUNK_SPAN         = 140
export TOP_TRUNK_MATCH        = 2
export TOP_TRUNK_LATE_DERATE  = 1.13
export TOP_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELLS  = BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB4xp67_ASAP7_75t_L
export TOP_CLOCK_HEAD_CELLS   = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_BALANCE      = 10
# The lead shares a few ps between the hold of the DFI inputs at the partitions, which
# wants the hub later, and the broadcast bus, whose launch registers stand late in the
# hub's tree behind a clock gate.
export TOP_CLOCK_HUB_LEAD     = 2
export TOP_RCLK_BUFFER        = BUFx12_ASAP7_75t_L
export TOP_RCLK_BUFFER_HEIGHT = 2.0
export TOP_PCLK_BUFFER        = BUFx12_ASAP7_75t_L
export TOP_PCLK_HEIGHT        = 1.2

# hold repair
# The set-up's delay cells are freed for hold repair alone, after the tree and after
# detailed routing. The checks that the partition's view reads more hopefully than flat
# timing, at the lane clock pins and at the hub's registers after a partition, are
# repaired to TOP_HOLD_PARTITION_MARGIN (see bus.tcl).
export TOP_HOLD_PARTITION_MARGIN = 5
export TOP_HOLD_CELLS          = $(TECH_HOLD_CELLS)
export TOP_HOLD_BUFFER_PERCENT = 40
# the buffer that drives each partition scan input after hold repair
export TOP_SCAN_INPUT_BUFFER   = BUFx4_ASAP7_75t_L

# global route
# Neither setup nor hold is repaired here. The global routes read the trunk's skew about
# twice its extracted figure, so setup reads some 30 ps worse than sign-off, and a hold
# repair against them padded some 6,000 ends that met hold after extraction. The repair on
# extracted wires after detailed routing takes their place.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/top/route.tcl
# Every layer keeps a quarter of its tracks for pin access, but M6, which no cell pin or
# partition pin stands on at this level, keeps a tenth, as in the partition.
export TOP_GRT_ADJUSTMENT      = 0.25
export TOP_GRT_M6_ADJUSTMENT   = 0.10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/top/route_report.tcl

# detailed route
# The tool include takes over the hook after detailed routing with a repair on the
# extracted wires, aiming at TOP_ROUTED_SETUP_MARGIN and TOP_ROUTED_HOLD_MARGIN. The
# setup margin covers the difference between this extraction and sign-off's own.
export TOP_ROUTED_SETUP_MARGIN = 10
export TOP_ROUTED_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# final layout
# The partition's layout merges in from its own GDS once it is routed, and until then its
# cell stays empty in the top's GDS. The kit's SRAM abstract inside it has no layout.
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/top/final_report.tcl
export GDS_ALLOW_EMPTY       = fakeram_256x64|drumfish_chan
export ADDITIONAL_GDS        = $(wildcard $(TOP_BUILD_DIR)/chan/final/final.gds)
