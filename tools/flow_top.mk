LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

# partition views
# They are written from the partition's placed database once it exists, and from its
# floorplan until then. Each timing view has a session of its own.
CHAN_VIEWS     := build/chan/views
CHAN_VIEW_DB   ?= $(if $(wildcard build/chan/placed.odb),build/chan/placed.odb,build/chan/floorplan.odb)
CHAN_LEF       := $(CHAN_VIEWS)/drumfish_chan.lef
CHAN_SLOW_VIEW ?= $(CHAN_VIEWS)/drumfish_chan_slow.lib
CHAN_FAST_VIEW := $(CHAN_VIEWS)/drumfish_chan_fast.lib
CHAN_TYP_VIEW  := $(CHAN_VIEWS)/drumfish_chan_typical.lib
CHAN_VIEW_FILES := $(CHAN_LEF) $(CHAN_SLOW_VIEW) $(CHAN_FAST_VIEW) $(CHAN_TYP_VIEW)

chan_view = mkdir -p $(@D) && TECH_TCL=build/tech/tech.tcl VIEW=$(1) VIEW_DB=$(CHAN_VIEW_DB) \
  VIEW_SDC=constraints/chan_func.sdc VIEW_FILE=$@ $(LAYPNR) -exit -no_init flow/views.tcl \
  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; tail -1 $@.log

.PHONY: views-chan floorplan-top place-top image-top check-top

views-chan: $(CHAN_VIEW_FILES)

$(CHAN_VIEW_FILES): $(CHAN_VIEW_DB) flow/views.tcl constraints/chan_func.sdc build/tech/tech.tcl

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
TOP_BUILD   := build/top
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_SDC     ?= constraints/top_func.sdc
TOP_CONFIG  := flow/top/config.mk
TOP_WORK    := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/drumfish_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/drumfish_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/drumfish_top/base

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC))

TOP_FLOORPLAN_SOURCES := build/tech/tech.mk $(TOP_CONFIG) $(CHAN_LEF) $(CHAN_SLOW_VIEW) $(CHAN_FAST_VIEW) \
  $(addprefix flow/, top/floorplan.tcl top/pins.tcl top/pdn.tcl \
  top/pdn_release.tcl scan_swap.tcl)

top_def = ODB_FILE=$(1) DEF_FILE=$(2) $(3) $(LAYPNR) -exit -no_init tools/hooks/write_views.tcl

floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_SOURCES)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	grep -h "^top: \|^pdn: \|^scan: " $(TOP_LOGS)/2_*.log > $(TOP_BUILD)/floorplan.rpt

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb flow/top/scan_stitch.tcl flow/top/place_repair.tcl \
  flow/top/place_report.tcl
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_REPORTS)/3_place_top.rpt $(TOP_BUILD)/placed.rpt
	cp $(TOP_REPORTS)/3_place_top_paths.rpt $(TOP_BUILD)/placed_paths.rpt

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.odb
	$(call top_def,$<,$@)

$(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v &: $(TOP_BUILD)/placed.odb
	$(call top_def,$<,$(TOP_BUILD)/placed.def,VERILOG_FILE=$(TOP_BUILD)/placed.v)

image-top: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top/image.tcl $(CHAN_LEF)
	DEF_FILE=$< CHAN_LEF=$(CHAN_LEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init \
	  -no_splash -exit flow/top/image.tcl
