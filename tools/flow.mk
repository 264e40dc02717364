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

.PHONY: floorplan-chan place-chan check-floorplan-chan check-floorplan-chan-fails check-place-chan-fails \
  image-chan

floorplan-chan: $(CHAN_BUILD)/floorplan.def
place-chan: $(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.v $(CHAN_BUILD)/place_check.pass

$(CHAN_BUILD)/floorplan.odb: $(CHAN_NETLIST) $(CHAN_SDC) $(CHAN_FLOORPLAN_SOURCES)
	rm -rf $(CHAN_WORK)
	mkdir -p $(CHAN_RESULTS)
	cp $(CHAN_NETLIST) $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(CHAN_ORFS) do-1_synth do-floorplan
	cp $(CHAN_RESULTS)/2_floorplan.odb $@

$(CHAN_BUILD)/placed.odb: $(CHAN_BUILD)/floorplan.odb flow/scan_stitch.tcl flow/supplies.tcl flow/place_slack.tcl
	$(CHAN_ORFS) do-place
	cp $(CHAN_RESULTS)/3_place.odb $@
	cp $(CHAN_RESULTS)/scan_chains.txt $(CHAN_BUILD)/scan_chains.txt
	cp $(CHAN_WORK)/reports/asap7/drumfish_chan/base/3_place_slack.rpt $(CHAN_BUILD)/placed_slack.rpt

$(CHAN_BUILD)/floorplan.def: $(CHAN_BUILD)/floorplan.odb
	$(call chan_views,$<,$@)

$(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.v &: $(CHAN_BUILD)/placed.odb
	$(call chan_views,$<,$(CHAN_BUILD)/placed.def,VERILOG_FILE=$(CHAN_BUILD)/placed.v)

# placement check: constraints that match nothing, unconstrained endpoints, macros, the
# placement check and supplies, in a fresh session on the placed DEF
chan_place_check = CHECK_DEF=$(1) CHECK_SDC=$(2) $(OPENROAD) -exit -no_init -no_splash scripts/check_place.tcl

$(CHAN_BUILD)/place_check.pass: $(CHAN_BUILD)/placed.def $(CHAN_SDC) scripts/check_place.tcl
	rm -f $@
	$(call chan_place_check,$<,$(CHAN_SDC)) > $(CHAN_BUILD)/place_check.log 2>&1; status=$$?; \
	  grep "^FAIL " $(CHAN_BUILD)/place_check.log | head -20; grep "^PLACE CHECK " $(CHAN_BUILD)/place_check.log; \
	  test $$status -eq 0 && grep -q "^PLACE CHECK PASS" $(CHAN_BUILD)/place_check.log
	touch $@

# The check must fail on a copy of the placed design with lane 0's error SRAM on its pattern
# SRAM and a lock-up latch off its power net, read with constraints whose collect bus output
# delays name a port that does not exist.
check-place-chan-fails: $(CHAN_BUILD)/placed.def
	DEF_FILE=$< SDC_FILE=$(CHAN_SDC) BAD_DEF_FILE=$(CHAN_BUILD)/bad_place.def \
	  BAD_SDC_FILE=$(CHAN_BUILD)/bad_place.sdc $(OPENROAD) -exit -no_init -no_splash \
	  tests/cases/place_bad_inputs.tcl > $(CHAN_BUILD)/bad_place.log 2>&1
	$(call chan_place_check,$(CHAN_BUILD)/bad_place.def,$(CHAN_BUILD)/bad_place.sdc) \
	  > $(CHAN_BUILD)/bad_place_check.log 2>&1; test $$? -eq 1
	grep "^PLACE CHECK FAIL" $(CHAN_BUILD)/bad_place_check.log
	grep -q "^FAIL constraint matches nothing: .*cl_acknowledge" $(CHAN_BUILD)/bad_place_check.log
	grep -q "^FAIL check_setup: cl_rdata\[0\]" $(CHAN_BUILD)/bad_place_check.log
	grep -q "^FAIL macro u_err0.u_mem overlaps u_pat0.u_mem" $(CHAN_BUILD)/bad_place_check.log
	grep -q "^FAIL supply pin scan_lockup0/VDD is not on a POWER net" $(CHAN_BUILD)/bad_place_check.log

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
