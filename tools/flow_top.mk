LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

# partition views
# They are written from the partition's routed database with its extracted wires once it
# exists, and until then from its placed database or its floorplan. Each timing view has a
# session of its own.
CHAN_VIEWS     := $(BUILD)/chan/views
CHAN_FINAL_DB  := $(BUILD)/chan/final/final.odb
CHAN_VIEW_DB   ?= $(firstword $(wildcard $(CHAN_FINAL_DB) $(BUILD)/chan/placed.odb) $(BUILD)/chan/floorplan.odb)
CHAN_VIEW_SPEF ?= $(if $(filter $(CHAN_FINAL_DB),$(CHAN_VIEW_DB)),$(BUILD)/chan/final/final.spef)
CHAN_LEF       := $(CHAN_VIEWS)/drumfish_chan.lef
CHAN_SLOW_VIEW ?= $(CHAN_VIEWS)/drumfish_chan_slow.lib
CHAN_FAST_VIEW := $(CHAN_VIEWS)/drumfish_chan_fast.lib
CHAN_TYP_VIEW  := $(CHAN_VIEWS)/drumfish_chan_typical.lib
CHAN_VIEW_FILES := $(CHAN_LEF) $(CHAN_SLOW_VIEW) $(CHAN_FAST_VIEW) $(CHAN_TYP_VIEW)

chan_view = mkdir -p $(@D) && TECH_TCL=$(TECH_DIR)/tech.tcl VIEW=$(1) VIEW_DB=$(CHAN_VIEW_DB) \
  VIEW_SPEF=$(CHAN_VIEW_SPEF) VIEW_SDC=$(CHAN_SDC) VIEW_FILE=$@ \
  $(LAYPNR) -exit -no_init flow/views.tcl \
  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; tail -1 $@.log

.PHONY: views-chan floorplan-top place-top image-top check-top cts-top grt-top route-top final-top

views-chan: $(CHAN_VIEW_FILES)

STAGE_INPUTS_chan-views = flow/views.tcl flow/view_procs.tcl $(CHAN_SDC)
STAGE_SETTINGS_chan-views = $(CHAN_LAYPNR_VERSION)

$(CHAN_VIEW_FILES): $(CHAN_VIEW_DB) $(CHAN_VIEW_SPEF) $(TECH_DIR)/tech.tcl $(STAMPS)/chan-views.sum

$(CHAN_LEF):
	$(call chan_view,lef)

$(CHAN_SLOW_VIEW):
	$(call chan_view,slow)

$(CHAN_FAST_VIEW):
	$(call chan_view,fast)

$(CHAN_TYP_VIEW):
	$(call chan_view,typical)

# the top's synthesis reads the partition as a hardened macro through its slow view
$(STAMPS)/synth-top.sum: | $(CHAN_SLOW_VIEW)

# top layout
TOP_BUILD   := $(BUILD)/top
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_SDC     ?= constraints/top_func$(GRADE_SUFFIX).sdc
TOP_CONFIG  := flow/top/config$(GRADE_SUFFIX).mk
TOP_CONFIG_FILES := $(sort flow/top/config.mk $(TOP_CONFIG))
TOP_WORK    := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/drumfish_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/drumfish_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/drumfish_top/base

# the router's per-net layer command, which the layout scripts reach through this file
export NET_LAYERS_TCL := $(abspath tools/hooks/net_layers.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC))

STAGE_INPUTS_top-floorplan = $(TOP_SDC) $(TOP_CONFIG_FILES) $(addprefix flow/, top/floorplan.tcl top/pins.tcl top/pdn.tcl \
  top/pdn_release.tcl top/scan_swap.tcl scan_swap.tcl)
STAGE_SETTINGS_top-floorplan = $(TOP_LAYPNR_VERSION)
STAGE_INPUTS_top-place = flow/top/scan_stitch.tcl flow/top/place_repair.tcl flow/top/place_report.tcl flow/top/bus.tcl \
  flow/top/parasitics.tcl $(NET_LAYERS_TCL)
STAGE_SETTINGS_top-place = $(TOP_LAYPNR_VERSION)

top_def = ODB_FILE=$(1) DEF_FILE=$(2) $(3) $(LAYPNR) -exit -no_init tools/hooks/write_views.tcl

floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TECH_DIR)/tech.mk $(CHAN_LEF) $(CHAN_SLOW_VIEW) $(CHAN_FAST_VIEW) \
  $(STAMPS)/top-floorplan.sum
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	grep -h "^top: \|^pdn: \|^scan: " $(TOP_LOGS)/2_*.log > $(TOP_BUILD)/floorplan.rpt

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(STAMPS)/top-place.sum
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_REPORTS)/3_place_top.rpt $(TOP_BUILD)/placed.rpt
	cp $(TOP_REPORTS)/3_place_top_paths.rpt $(TOP_BUILD)/placed_paths.rpt
	cp $(TOP_REPORTS)/3_place_bus.rpt $(TOP_BUILD)/placed_bus.rpt

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.odb
	$(call top_def,$<,$@)

$(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v &: $(TOP_BUILD)/placed.odb
	$(call top_def,$<,$(TOP_BUILD)/placed.def,VERILOG_FILE=$(TOP_BUILD)/placed.v)

image-top: $(TOP_BUILD)/placed.png

STAGE_INPUTS_image-top = $(TOP_BUILD)/placed.def flow/top/image.tcl $(CHAN_LEF)
STAGE_SETTINGS_image-top = $(OPENROAD_VERSION)
$(STAMPS)/image-top.sum: | $(TOP_BUILD)/placed.def $(CHAN_LEF)

$(TOP_BUILD)/placed.png: $(STAMPS)/image-top.sum
	DEF_FILE=$(TOP_BUILD)/placed.def CHAN_LEF=$(CHAN_LEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init \
	  -no_splash -exit flow/top/image.tcl

# clock tree, routing and final layout
# These stages run in a work folder of their own, each from the saved database of the
# stage before and the project's constraints, so the placement can be rebuilt meanwhile.
# They read the partition's routed views, with its clock arrivals beside them.
TOP_LAYOUT         := $(abspath $(TOP_BUILD))/layout
TOP_LAYOUT_RESULTS := $(TOP_LAYOUT)/results/asap7/drumfish_top/base
TOP_LAYOUT_REPORTS := $(TOP_LAYOUT)/reports/asap7/drumfish_top/base
TOP_LAYOUT_LOGS    := $(TOP_LAYOUT)/logs/asap7/drumfish_top/base
TOP_STAGE_REPORTS  := $(TOP_BUILD)/reports

# After detailed routing laypnr's repair_routed_timing mends the ends that extraction takes
# below TOP_ROUTED_HOLD_MARGIN, routes and extracts again.
TOP_ROUTED_REPAIR_TCL := $(abspath tools/hooks/top_routed_repair.tcl)

TOP_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(TOP_LAYOUT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_LAYOUT) OPENROAD_EXE=$(LAYPNR) \
  SDC_FILE=$(abspath $(TOP_SDC)) POST_DETAIL_ROUTE_TCL=$(TOP_ROUTED_REPAIR_TCL)

# The router's repairs also cut nets into and over the partitions against crosstalk, which
# no limit asks for, with some 3,000 buffers at global route. The setting that turns these
# cures off is kept in the database, so it is made once, on the placed copy.
top_quiet = printf 'read_db %s\nset_signoff_parts -noise_cures 0\nwrite_db %s\n' $(1) $(1) > $(1).tcl && \
  $(LAYPNR) -exit -no_init $(1).tcl > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }

# settings of the flow as they stand in the flow settings, continued lines joined
top_settings = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' $(TOP_CONFIG_FILES) | grep -E '^export +($(1)) ')
TOP_LAYPNR_VERSION = $(shell $(LAYPNR) --version)

TOP_VIEWS := $(CHAN_LEF) $(CHAN_SLOW_VIEW) $(CHAN_FAST_VIEW) $(CHAN_VIEWS)/drumfish_chan_slow.clocks \
  $(CHAN_VIEWS)/drumfish_chan_fast.clocks
$(CHAN_VIEWS)/drumfish_chan_slow.clocks: $(CHAN_SLOW_VIEW)
$(CHAN_VIEWS)/drumfish_chan_fast.clocks: $(CHAN_FAST_VIEW)
$(STAMPS)/top-cts.sum $(STAMPS)/top-grt.sum $(STAMPS)/top-route.sum $(STAMPS)/top-final.sum: | $(TOP_VIEWS)

STAGE_INPUTS_top-cts = flow/top/cts_prepare.tcl flow/top/cts.tcl flow/top/bus.tcl $(NET_LAYERS_TCL) flow/top/reports.tcl flow/top/parasitics.tcl \
  $(TOP_SDC) $(TOP_VIEWS)
STAGE_SETTINGS_top-cts = $(TOP_LAYPNR_VERSION) $(call top_settings,PRE_CTS_TCL|POST_CTS_TCL|CTS_[A-Z_]+|TOP_TRUNK_[A-Z_]+|TOP_CLOCK_[A-Z_]+|TOP_RCLK_[A-Z_]+|TOP_BUS_[A-Z_]+|TOP_HOLD_[A-Z_]+|SKIP_CTS_REPAIR_TIMING|TOP_TREE_SETUP_MARGIN|HOLD_SLACK_MARGIN)
STAGE_INPUTS_top-grt = flow/top/route.tcl flow/top/route_report.tcl flow/top/bus.tcl $(NET_LAYERS_TCL) flow/top/reports.tcl flow/top/parasitics.tcl \
  $(TOP_SDC) $(TOP_VIEWS)
STAGE_SETTINGS_top-grt = $(TOP_LAYPNR_VERSION) $(call top_settings,TOP_TRUNK_LATE_DERATE|PRE_GLOBAL_ROUTE_TCL|POST_GLOBAL_ROUTE_TCL|GLOBAL_ROUTE_ARGS|TOP_GRT_[A-Z_]+|SKIP_INCREMENTAL_REPAIR|HOLD_SLACK_MARGIN)
STAGE_INPUTS_top-route = $(TOP_ROUTED_REPAIR_TCL) flow/top/bus.tcl $(NET_LAYERS_TCL) flow/top/reports.tcl $(TOP_SDC) $(TOP_VIEWS)
STAGE_SETTINGS_top-route = $(TOP_LAYPNR_VERSION) $(call top_settings,PRE_DETAIL_ROUTE_TCL|DETAILED_ROUTE_[A-Z_]+|TOP_ROUTED_[A-Z_]+|TOP_HOLD_[A-Z_]+|TOP_BUS_[A-Z_]+|TOP_TRUNK_LATE_DERATE|TOP_EXTRACTION_RULES|HOLD_SLACK_MARGIN|FILL_CELLS)
STAGE_INPUTS_top-final = flow/top/final_report.tcl flow/top/bus.tcl $(NET_LAYERS_TCL) flow/top/reports.tcl $(TOP_SDC) $(TOP_VIEWS)
STAGE_SETTINGS_top-final = $(TOP_LAYPNR_VERSION) $(call top_settings,TOP_TRUNK_LATE_DERATE|PRE_FINAL_REPORT_TCL|POST_FINAL_REPORT_TCL|GDS_ALLOW_EMPTY|ADDITIONAL_GDS)

cts-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final/final.def $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/final.gds

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(STAMPS)/top-cts.sum
	rm -rf $(TOP_LAYOUT)
	mkdir -p $(TOP_LAYOUT_RESULTS) $(TOP_STAGE_REPORTS)
	cp $< $(TOP_LAYOUT_RESULTS)/3_place.odb
	$(call top_quiet,$(TOP_LAYOUT_RESULTS)/3_place.odb)
	cp $(TOP_SDC) $(TOP_LAYOUT_RESULTS)/3_place.sdc
	$(TOP_LAYOUT_ORFS) do-cts
	cp $(TOP_LAYOUT_REPORTS)/4_cts_*.rpt $(TOP_STAGE_REPORTS)/
	grep -h "^cts: " $(TOP_LAYOUT_LOGS)/4_1_cts.log > $(TOP_STAGE_REPORTS)/4_cts_trunk.rpt
	cp $(TOP_LAYOUT_RESULTS)/4_cts.odb $@

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(STAMPS)/top-grt.sum
	mkdir -p $(TOP_LAYOUT_RESULTS) $(TOP_STAGE_REPORTS)
	cp $< $(TOP_LAYOUT_RESULTS)/4_cts.odb
	cp $(TOP_SDC) $(TOP_LAYOUT_RESULTS)/4_cts.sdc
	$(TOP_LAYOUT_ORFS) do-5_1_grt
	cp $(TOP_LAYOUT_REPORTS)/5_grt_*.rpt $(TOP_STAGE_REPORTS)/
	grep -h "GRT-9038\|GRT-0096\|FLW-0995" $(TOP_LAYOUT_LOGS)/5_1_grt.log > $(TOP_STAGE_REPORTS)/5_grt_overflow.rpt || true
	cp $(TOP_LAYOUT_RESULTS)/5_1_grt.odb $@

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb $(STAMPS)/top-route.sum
	mkdir -p $(TOP_LAYOUT_RESULTS) $(TOP_STAGE_REPORTS)
	cp $< $(TOP_LAYOUT_RESULTS)/5_1_grt.odb
	cp $(TOP_SDC) $(TOP_LAYOUT_RESULTS)/5_1_grt.sdc
	$(TOP_LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_LAYOUT_REPORTS)/5_route_drc.rpt $(TOP_STAGE_REPORTS)/
	cp $(TOP_LAYOUT_RESULTS)/5_route.odb $@

$(TOP_BUILD)/final/final.def $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/final.gds &: \
    $(TOP_BUILD)/route.odb $(STAMPS)/top-final.sum
	mkdir -p $(TOP_LAYOUT_RESULTS) $(TOP_BUILD)/final $(TOP_STAGE_REPORTS)
	cp $< $(TOP_LAYOUT_RESULTS)/5_route.odb
	cp $(TOP_SDC) $(TOP_LAYOUT_RESULTS)/5_route.sdc
	$(TOP_LAYOUT_ORFS) do-finish do-gds
	cp $(TOP_LAYOUT_REPORTS)/6_final_*.rpt $(TOP_STAGE_REPORTS)/
	for kind in odb def v sdc spef gds; do \
	  cp $(TOP_LAYOUT_RESULTS)/6_final.$$kind $(TOP_BUILD)/final/final.$$kind || exit 1; done

