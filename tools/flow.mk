LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

CHAN_BUILD   := $(BUILD)/chan
CHAN_NETLIST ?= $(CHAN_BUILD)/synth/synth.v
CHAN_SDC     ?= constraints/chan_func$(GRADE_SUFFIX).sdc
CHAN_CONFIG  := flow/chan/config$(GRADE_SUFFIX).mk
# a grade's settings file includes the release's, and both count
CHAN_CONFIG_FILES := $(sort flow/chan/config.mk $(CHAN_CONFIG))
CHAN_WORK    := $(abspath $(CHAN_BUILD))/orfs
CHAN_RESULTS := $(CHAN_WORK)/results/asap7/drumfish_chan/base

CHAN_ORFS = $(MAKE) --no-print-directory -C $(CHAN_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHAN_CONFIG)) WORK_HOME=$(CHAN_WORK) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(CHAN_NETLIST)) SDC_FILE=$(abspath $(CHAN_SDC))

STAGE_INPUTS_chan-floorplan = $(CHAN_SDC) $(CHAN_CONFIG_FILES) $(addprefix flow/, chan/floorplan.tcl chan/pins.tcl \
  chan/pdn.tcl scan_swap.tcl)
STAGE_SETTINGS_chan-floorplan = $(CHAN_LAYPNR_VERSION)
STAGE_INPUTS_chan-place = flow/scan_stitch.tcl flow/supplies.tcl flow/place_slack.tcl
STAGE_SETTINGS_chan-place = $(CHAN_LAYPNR_VERSION)

chan_views = ODB_FILE=$(1) DEF_FILE=$(2) $(3) $(LAYPNR) -exit -no_init tools/hooks/write_views.tcl

.PHONY: floorplan-chan place-chan check-floorplan-chan check-floorplan-chan-fails check-place-chan-fails \
  image-chan

floorplan-chan: $(CHAN_BUILD)/floorplan.def
place-chan: $(CHAN_BUILD)/placed.def $(CHAN_BUILD)/placed.v $(CHAN_BUILD)/place_check.pass

$(CHAN_BUILD)/floorplan.odb: $(CHAN_NETLIST) $(TECH_DIR)/tech.mk $(STAMPS)/chan-floorplan.sum
	rm -rf $(CHAN_WORK)
	mkdir -p $(CHAN_RESULTS)
	cp $(CHAN_NETLIST) $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(CHAN_ORFS) do-1_synth do-floorplan
	cp $(CHAN_RESULTS)/2_floorplan.odb $@

$(CHAN_BUILD)/placed.odb: $(CHAN_BUILD)/floorplan.odb $(STAMPS)/chan-place.sum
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

STAGE_INPUTS_chan-place-check = $(CHAN_SDC) scripts/check_place.tcl

$(CHAN_BUILD)/place_check.pass: $(CHAN_BUILD)/placed.def $(STAMPS)/chan-place-check.sum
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
	CHECK_DEF=$< CHECK_CONFIG='$(CHAN_CONFIG_FILES)' $(OPENROAD) -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one SRAM rotated and one DFI pin
# moved to the south edge.
check-floorplan-chan-fails: $(CHAN_BUILD)/placed.def
	DEF_FILE=$< BAD_DEF_FILE=$(CHAN_BUILD)/bad_floorplan.def $(OPENROAD) -exit -no_init -no_splash \
	  tests/cases/floorplan_bad_def.tcl > $(CHAN_BUILD)/bad_floorplan.log 2>&1
	CHECK_DEF=$(CHAN_BUILD)/bad_floorplan.def CHECK_CONFIG='$(CHAN_CONFIG_FILES)' $(OPENROAD) -exit -no_init \
	  -no_splash scripts/check_floorplan.tcl > $(CHAN_BUILD)/bad_floorplan.log 2>&1; test $$? -eq 1
	grep -q "FAIL pat0 is placed R0, not MY" $(CHAN_BUILD)/bad_floorplan.log
	grep -q "dfi_wrdata\[0\] (south)" $(CHAN_BUILD)/bad_floorplan.log

image-chan: $(CHAN_BUILD)/placed.png

STAGE_INPUTS_image-chan = $(CHAN_BUILD)/placed.def flow/chan/image.tcl
STAGE_SETTINGS_image-chan = $(OPENROAD_VERSION)
$(STAMPS)/image-chan.sum: | $(CHAN_BUILD)/placed.def

$(CHAN_BUILD)/placed.png: $(STAMPS)/image-chan.sum
	DEF_FILE=$(CHAN_BUILD)/placed.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash \
	  -exit flow/chan/image.tcl

# clock tree, routing and final layout
# These stages run in a work folder of their own, each from the saved database of the
# stage before. A stage whose scripts or settings change runs again from there on, and the
# placement's folder can be rebuilt meanwhile. The tree follows the placed DEF's content,
# so that a placement made again alike, as after any edit of the flow settings, leaves the
# later stages standing. Routing takes CHAN_ROUTE_CORES threads. The stamps leave the thread
# count out, because the router gave the same layout at every count tried (run handoff-6).
CHAN_LAYOUT         := $(abspath $(CHAN_BUILD))/layout
CHAN_LAYOUT_RESULTS := $(CHAN_LAYOUT)/results/asap7/drumfish_chan/base
CHAN_LAYOUT_REPORTS := $(CHAN_LAYOUT)/reports/asap7/drumfish_chan/base
CHAN_REPORTS        := $(CHAN_BUILD)/reports
CHAN_ROUTE_CORES    ?= 8

# laypnr's own options for these stages
# Its tree builder spends skew on timing unless -max_skew bounds it, and -max_slew keeps
# the register clock pins under 50 ps at the typical corner. Its hold repair also pads
# ends that already meet the margin unless given -hold_missed_only, which more than
# doubled the buffers on scan inputs. After detailed routing its repair_routed_timing
# mends the few ends that extraction takes below the hold margin.
CHAN_TREE_LIMITS       := -max_skew 15 -max_slew 60
CHAN_HOLD_REPAIR_ARGS  := -hold_missed_only
CHAN_ROUTED_REPAIR_TCL := $(abspath tools/hooks/routed_repair.tcl)

CHAN_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(CHAN_LAYOUT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHAN_CONFIG)) WORK_HOME=$(CHAN_LAYOUT) OPENROAD_EXE=$(LAYPNR) \
  SDC_FILE=$(abspath $(CHAN_SDC)) CHAN_TREE_LIMITS='$(CHAN_TREE_LIMITS)' \
  CHAN_HOLD_REPAIR_ARGS='$(CHAN_HOLD_REPAIR_ARGS)' POST_DETAIL_ROUTE_TCL=$(CHAN_ROUTED_REPAIR_TCL)

# the router's version and the settings of one stage, as they stand in the flow settings,
# continued lines joined
CHAN_LAYPNR_VERSION = $(shell $(LAYPNR) --version)
OPENROAD_VERSION = $(shell $(OPENROAD) -version)
chan_stage_settings = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' $(CHAN_CONFIG_FILES) | grep -E '^export +($(1)) ')

STAGE_INPUTS_chan-cts = $(CHAN_BUILD)/placed.def flow/chan/cts_prepare.tcl flow/chan/cts.tcl flow/chan/port_budgets.tcl \
  flow/chan/reports.tcl flow/supplies.tcl $(CHAN_SDC)
STAGE_SETTINGS_chan-cts = $(CHAN_LAYPNR_VERSION) $(CHAN_TREE_LIMITS) $(CHAN_HOLD_REPAIR_ARGS) $(call chan_stage_settings,PRE_CTS_TCL|POST_CTS_TCL|CTS_[A-Z_]+|CHAN_SRAM_CLOCK_LEVELS|SKIP_CTS_REPAIR_TIMING|CHAN_TREE_SETUP_MARGIN|HOLD_SLACK_MARGIN)
STAGE_INPUTS_chan-grt = flow/chan/route.tcl flow/chan/route_repair.tcl flow/chan/port_budgets.tcl flow/chan/reports.tcl \
  flow/supplies.tcl $(CHAN_SDC)
STAGE_SETTINGS_chan-grt = $(CHAN_LAYPNR_VERSION) $(CHAN_HOLD_REPAIR_ARGS) $(call chan_stage_settings,PRE_GLOBAL_ROUTE_TCL|POST_GLOBAL_ROUTE_TCL|GLOBAL_ROUTE_ARGS|CHAN_GRT_[A-Z_]+|SKIP_INCREMENTAL_REPAIR|CHAN_GLOBAL_ROUTE_SETUP_MARGIN|HOLD_SLACK_MARGIN|MAX_REPAIR_ANTENNAS_ITER_GRT)
STAGE_INPUTS_chan-route = $(CHAN_ROUTED_REPAIR_TCL) flow/chan/port_budgets.tcl flow/supplies.tcl $(CHAN_SDC)
STAGE_SETTINGS_chan-route = $(CHAN_LAYPNR_VERSION) $(call chan_stage_settings,PRE_DETAIL_ROUTE_TCL|POST_DETAIL_ROUTE_TCL|CHAN_ROUTED_HOLD_MARGIN|HOLD_SLACK_MARGIN|DETAILED_ROUTE_[A-Z_]+|POST_FILLCELL_TCL|FILL_CELLS|MAX_REPAIR_ANTENNAS_ITER_DRT)
STAGE_INPUTS_chan-final = flow/chan/port_budgets.tcl flow/chan/final.tcl flow/chan/reports.tcl $(CHAN_SDC)
STAGE_SETTINGS_chan-final = $(CHAN_LAYPNR_VERSION) $(call chan_stage_settings,PRE_FINAL_REPORT_TCL|POST_FINAL_REPORT_TCL|GDS_ALLOW_EMPTY)

.PHONY: cts-chan grt-chan route-chan final-chan

cts-chan: $(CHAN_BUILD)/cts.odb
grt-chan: $(CHAN_BUILD)/grt.odb
route-chan: $(CHAN_BUILD)/route.odb
final-chan: $(CHAN_BUILD)/final/final.def $(CHAN_BUILD)/final/final.odb $(CHAN_BUILD)/final/final.gds

$(STAMPS)/chan-cts.sum: | $(CHAN_BUILD)/placed.def

$(CHAN_BUILD)/cts.odb: $(STAMPS)/chan-cts.sum | $(CHAN_BUILD)/placed.odb
	rm -rf $(CHAN_LAYOUT) $(CHAN_REPORTS)
	mkdir -p $(CHAN_LAYOUT_RESULTS) $(CHAN_REPORTS)
	cp $(CHAN_BUILD)/placed.odb $(CHAN_LAYOUT_RESULTS)/3_place.odb
	cp $(CHAN_SDC) $(CHAN_LAYOUT_RESULTS)/3_place.sdc
	$(CHAN_LAYOUT_ORFS) do-cts
	cp $(CHAN_LAYOUT_REPORTS)/4_cts_*.rpt $(CHAN_REPORTS)/
	cp $(CHAN_LAYOUT_RESULTS)/4_cts.sdc $(CHAN_BUILD)/cts.sdc
	cp $(CHAN_LAYOUT_RESULTS)/4_cts.odb $@

$(CHAN_BUILD)/grt.odb: $(CHAN_BUILD)/cts.odb $(STAMPS)/chan-grt.sum
	mkdir -p $(CHAN_LAYOUT_RESULTS)
	cp $< $(CHAN_LAYOUT_RESULTS)/4_cts.odb
	cp $(CHAN_BUILD)/cts.sdc $(CHAN_LAYOUT_RESULTS)/4_cts.sdc
	$(CHAN_LAYOUT_ORFS) NUM_CORES=$(CHAN_ROUTE_CORES) do-5_1_grt
	rm -f $(CHAN_REPORTS)/5_* $(CHAN_REPORTS)/6_* $(CHAN_REPORTS)/congestion.rpt
	cp $(CHAN_LAYOUT_REPORTS)/5_grt_*.rpt $(CHAN_REPORTS)/
	if [ -f $(CHAN_LAYOUT_REPORTS)/congestion.rpt ]; then cp $(CHAN_LAYOUT_REPORTS)/congestion.rpt $(CHAN_REPORTS)/; fi
	cp $(CHAN_LAYOUT_RESULTS)/5_1_grt.sdc $(CHAN_BUILD)/grt.sdc
	cp $(CHAN_LAYOUT_RESULTS)/5_1_grt.odb $@

$(CHAN_BUILD)/route.odb: $(CHAN_BUILD)/grt.odb $(STAMPS)/chan-route.sum
	mkdir -p $(CHAN_LAYOUT_RESULTS)
	cp $< $(CHAN_LAYOUT_RESULTS)/5_1_grt.odb
	cp $(CHAN_BUILD)/grt.sdc $(CHAN_LAYOUT_RESULTS)/5_1_grt.sdc
	$(CHAN_LAYOUT_ORFS) NUM_CORES=$(CHAN_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(CHAN_REPORTS)/5_route_* $(CHAN_REPORTS)/6_*
	cp $(CHAN_LAYOUT_REPORTS)/5_route_drc.rpt $(CHAN_REPORTS)/
	cp $(CHAN_LAYOUT_RESULTS)/5_route.sdc $(CHAN_BUILD)/route.sdc
	cp $(CHAN_LAYOUT_RESULTS)/5_route.odb $@

$(CHAN_BUILD)/final/final.def $(CHAN_BUILD)/final/final.odb $(CHAN_BUILD)/final/final.gds &: \
    $(CHAN_BUILD)/route.odb $(STAMPS)/chan-final.sum
	mkdir -p $(CHAN_LAYOUT_RESULTS) $(CHAN_BUILD)/final
	cp $< $(CHAN_LAYOUT_RESULTS)/5_route.odb
	cp $(CHAN_BUILD)/route.sdc $(CHAN_LAYOUT_RESULTS)/5_route.sdc
	$(CHAN_LAYOUT_ORFS) NUM_CORES=$(CHAN_ROUTE_CORES) do-finish do-gds
	rm -f $(CHAN_REPORTS)/6_*
	cp $(CHAN_LAYOUT_REPORTS)/6_*.rpt $(CHAN_REPORTS)/
	for kind in odb def v spef gds; do \
	  cp $(CHAN_LAYOUT_RESULTS)/6_final.$$kind $(CHAN_BUILD)/final/final.$$kind || exit 1; done
