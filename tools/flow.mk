LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

CHAN_BUILD   := build/chan
CHAN_NETLIST ?= $(CHAN_BUILD)/synth/synth.v
CHAN_SDC     ?= constraints/chan_func.sdc
CHAN_CONFIG  := flow/chan/config.mk
CHAN_WORK    := $(abspath $(CHAN_BUILD))/orfs
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/drumfish_chan/base

CHAN_ORFS = $(MAKE) --no-print-directory -C $(CHAN_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHAN_CONFIG)) WORK_HOME=$(CHAN_WORK) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(CHAN_NETLIST)) SDC_FILE=$(abspath $(CHAN_SDC))

CHAN_FLOORPLAN_SOURCES := build/tech/tech.mk $(CHAN_CONFIG) $(addprefix flow/, chan/floorplan.tcl \
  chan/pins.tcl chan/pdn.tcl scan_swap.tcl)

chan_views = ODB_FILE=$(1) DEF_FILE=$(2) $(3) $(LAYPNR) -exit -no_init tools/hooks/write_views.tcl

.PHONY: floorplan-chan place-chan check-floorplan-chan check-floorplan-chan-fails image-chan

floorplan-chan: $(CHAN_BUILD)/floorplan.def
place-chan: $(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.v

$(CHAN_BUILD)/floorplan.odb: $(CHAN_NETLIST) $(CHAN_SDC) $(CHAN_FLOORPLAN_SOURCES)
	rm -rf $(CHAN_WORK)
	mkdir -p $(CHAN_RESULTS)
	cp $(CHAN_NETLIST) $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(CHAN_ORFS) do-1_synth do-floorplan
	cp $(CHAN_RESULTS)/2_floorplan.odb $@

$(CHAN_BUILD)/placed.odb: $(CHAN_BUILD)/floorplan.odb flow/scan_stitch.tcl flow/place_slack.tcl
	$(CHAN_ORFS) do-place
	cp $(CHAN_RESULTS)/3_place.odb $@
	cp $(CHAN_RESULTS)/scan_chains.txt $(CHAN_BUILD)/scan_chains.txt
	cp $(CHAN_WORK)/reports/asap7/drumfish_chan/base/3_place_slack.rpt $(CHAN_BUILD)/placed_slack.rpt

$(CHAN_BUILD)/floorplan.def: $(CHAN_BUILD)/floorplan.odb
	$(call chan_views,$<,$@)

$(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.v &: $(CHAN_BUILD)/placed.odb
	$(call chan_views,$<,$(CHAN_BUILD)/placed.def,VERILOG_FILE=$(CHAN_BUILD)/placed.v)

check-floorplan-chan: $(CHAN_BUILD)/placed.def
	CHECK_DEF=$< CHECK_CONFIG=$(CHAN_CONFIG) $(OPENROAD) -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one SRAM rotated and one DFI pin
# moved to the south edge.
check-floorplan-chan-fails: $(CHAN_BUILD)/placed.def
	DEF_FILE=$< BAD_DEF_FILE=$(CHAN_BUILD)/bad_floorplan.def $(OPENROAD) -exit -no_init -no_splash \
	  tests/cases/floorplan_bad_def.tcl > $(CHAN_BUILD)/bad_floorplan.log 2>&1
	CHECK_DEF=$(CHAN_BUILD)/bad_floorplan.def CHECK_CONFIG=$(CHAN_CONFIG) $(OPENROAD) -exit -no_init \
	  -no_splash scripts/check_floorplan.tcl > $(CHAN_BUILD)/bad_floorplan.log 2>&1; test $$? -eq 1
	grep -q "FAIL pat0 is placed R0, not MY" $(CHAN_BUILD)/bad_floorplan.log
	grep -q "dfi_wrdata\[0\] (south)" $(CHAN_BUILD)/bad_floorplan.log

image-chan: $(CHAN_BUILD)/placed.png

$(CHAN_BUILD)/placed.png: $(CHAN_BUILD)/placed.def flow/chan/image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash \
	  -exit flow/chan/image.tcl
