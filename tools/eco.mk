# release 1.2 ECO: programmable training command words, on release 1.1's routed partition
# The patch in eco/ is applied to a copy of the sources. Release 1.1's RTL, scripts and
# database stay as they are, and every ECO file stands under build/eco.
ECO_DIR     := $(BUILD)/eco
# A speed grade's sources are the ECO's, with the grade's own patches from grade/GRADE/ applied
# after it, in the grade's build folder; its design descriptions get the grade's period.
ECO_SRC     := $(if $(GRADE),$(BUILD)/src,$(ECO_DIR)/src)
GRADE_PATCHES := $(if $(GRADE),$(sort $(wildcard grade/$(GRADE)/*.patch)))
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(GRADE_PATCHES)
ECO_COPIED  := $(RTL_CHAN_SOURCES) $(sort $(wildcard rtl/top/*.sv)) $(wildcard tb/*/*) doc/interface.rst \
    $(if $(GRADE),$(sort $(wildcard models/*.v))) \
    designs/drumfish_chan.json designs/drumfish_top.json
ECO_ADDED   :=
ECO_CHAN_SOURCES := $(addprefix $(ECO_SRC)/,$(sort $(RTL_CHAN_SOURCES) $(ECO_ADDED)))
ECO_TOP_SOURCES  := $(addprefix $(ECO_SRC)/,$(RTL_TOP_SOURCES))
ECO_CHAN    := $(ECO_DIR)/chan

.PHONY: eco-src synth-eco eco-chan views-eco signoff-chan-eco signoff-top-eco

# patched sources
STAGE_INPUTS_eco-src = $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_designs.py $(if $(GRADE),scripts/grade_designs.py)
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco-src.sum
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_designs.py $(ECO_SRC) $(ECO_SRC)/designs/*.json
	$(if $(GRADE),$(PYTHON) scripts/grade_designs.py $(GRADE) $(ECO_SRC)/designs/*.json)
	touch $@

# synthesis of the patched partition, with release 1.1's script
ECO_SYNTH_DIR := $(ECO_CHAN)/synth
STAGE_INPUTS_synth-eco = $(ECO_CHAN_SOURCES) constraints/chan_func.sdc tools/synth_chan.tcl tools/synth_common.tcl \
    $(TECH_FILES)
STAGE_SETTINGS_synth-eco = $(TOOL_VERSIONS)
$(STAMPS)/synth-eco.sum: | $(ECO_SRC)/applied $(TECH_DIR)/tech.tcl
synth-eco: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.v: $(STAMPS)/synth-eco.sum
	@mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth_chan.tcl $(ECO_SYNTH_DIR) $(ECO_CHAN_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/vt.rpt

# the routed netlist and the database edits of the patch
$(ECO_CHAN)/routed.v: $(CHAN_BUILD)/route.odb
	@mkdir -p $(@D)
	$(call chan_views,$<,$(ECO_CHAN)/routed.def,VERILOG_FILE=$@) > $(ECO_CHAN)/routed.log 2>&1 \
	    || { tail -20 $(ECO_CHAN)/routed.log; exit 1; }

STAGE_INPUTS_eco-edits = scripts/eco_patch.py

$(ECO_CHAN)/edits.tcl: $(ECO_CHAN)/routed.v $(ECO_SYNTH_DIR)/synth.v $(STAMPS)/eco-edits.sum
	$(PYTHON) scripts/eco_patch.py --routed $(ECO_CHAN)/routed.v --new $(ECO_SYNTH_DIR)/synth.v \
	    --liberty $(call tech_list,SLOW_LIBS) $(call tech_list,SRAM_LIB) --edits $@.new --report $(ECO_CHAN)/patch.rpt
	mv $@.new $@

# the ECO stage on the routed database, then release 1.1's detailed route and final stages
# The router's options and hooks are those of the partition's own layout. laypnr's repair
# moves neighbouring cells to make room unless given -skip_cell_moves, which the ECO needs,
# because release 1.1's cells must stay where they are.
ECO_REPAIR_ARGS := -skip_cell_moves
ECO_LAYOUT  := $(abspath $(ECO_CHAN))/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/asap7/drumfish_chan/base
ECO_REPORTS := $(ECO_LAYOUT)/reports/asap7/drumfish_chan/base
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_LAYOUT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHAN_CONFIG)) WORK_HOME=$(ECO_LAYOUT) OPENROAD_EXE=$(LAYPNR) \
  SDC_FILE=$(abspath $(CHAN_SDC)) CHAN_TREE_LIMITS='$(CHAN_TREE_LIMITS)' \
  CHAN_HOLD_REPAIR_ARGS='$(CHAN_HOLD_REPAIR_ARGS)' POST_DETAIL_ROUTE_TCL=$(CHAN_ROUTED_REPAIR_TCL) \
  ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' NUM_CORES=$(CHAN_ROUTE_CORES)
ECO_FINAL := $(ECO_CHAN)/final
# the chains follow the placement's content, as the clock tree does
STAGE_INPUTS_eco-grt = $(CHAN_BUILD)/scan_chains.txt flow/chan/eco.tcl flow/chan/reports.tcl flow/chan/port_budgets.tcl \
    flow/supplies.tcl
STAGE_SETTINGS_eco-grt = $(CHAN_LAYPNR_VERSION) $(ECO_REPAIR_ARGS) $(call chan_stage_settings,ECO_[A-Z_]+)
$(STAMPS)/eco-grt.sum: | $(CHAN_BUILD)/placed.odb

eco-chan: $(ECO_FINAL)/final.def

$(ECO_CHAN)/eco_grt.odb: $(ECO_CHAN)/edits.tcl $(CHAN_BUILD)/route.odb $(STAMPS)/eco-grt.sum
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS)
	cp $(CHAN_BUILD)/route.odb $(ECO_RESULTS)/5_route.odb
	cp $(CHAN_BUILD)/route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/chan/eco.tcl) ECO_EDITS=$(abspath $<) \
	    ECO_CHAINS_IN=$(abspath $(CHAN_BUILD)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO_CHAN)/scan_chains.txt) \
	    > $(ECO_CHAN)/eco.log 2>&1 || { tail -30 $(ECO_CHAN)/eco.log; exit 1; }
	grep "^ECO: " $(ECO_CHAN)/eco.log
	cp $(ECO_RESULTS)/5_1_grt.odb $@

$(ECO_FINAL)/final.def: $(ECO_CHAN)/eco_grt.odb
	mkdir -p $(ECO_FINAL) $(ECO_CHAN)/reports
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	    > $(ECO_CHAN)/route.log 2>&1 || { tail -30 $(ECO_CHAN)/route.log; exit 1; }
	cp $(ECO_REPORTS)/eco_*.rpt $(ECO_REPORTS)/5_route_drc.rpt $(ECO_REPORTS)/6_*.rpt $(ECO_CHAN)/reports/
	for kind in odb v spef gds def; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/final.$$kind || exit 1; done

# the top's GDS with the ECO partition merged in, from release 1.1's top layout unchanged
ECO_TOP         := $(ECO_DIR)/top
ECO_TOP_LAYOUT  := $(abspath $(ECO_TOP))/layout
ECO_TOP_RESULTS := $(ECO_TOP_LAYOUT)/results/asap7/drumfish_top/base
.PHONY: gds-top-eco
gds-top-eco: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.gds: $(TOP_BUILD)/final/final.def $(ECO_FINAL)/final.def
	rm -rf $(ECO_TOP_LAYOUT)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LAYOUT)/logs/asap7/drumfish_top/base
	cp $(TOP_BUILD)/final/final.def $(ECO_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -C $(ECO_TOP_LAYOUT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	    WORK_HOME=$(ECO_TOP_LAYOUT) OPENROAD_EXE=$(LAYPNR) ADDITIONAL_GDS=$(abspath $(ECO_FINAL)/final.gds) do-gds \
	    > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# the partition's views for the top, from the ECO's database and extraction
ECO_VIEWS := $(ECO_CHAN)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/drumfish_chan,.lef _slow.lib _fast.lib _typical.lib)
views-eco: $(ECO_VIEW_FILES)

STAGE_INPUTS_eco-views = flow/views.tcl flow/view_procs.tcl constraints/chan_func.sdc
STAGE_SETTINGS_eco-views = $(CHAN_LAYPNR_VERSION)

$(ECO_VIEW_FILES): $(ECO_FINAL)/final.def build/tech/tech.tcl $(STAMPS)/eco-views.sum
	mkdir -p $(@D)
	view=$$(basename $@ | sed 's/drumfish_chan_\{0,1\}//; s/\.lib$$//; s/^\.lef$$/lef/'); \
	    TECH_TCL=build/tech/tech.tcl VIEW=$$view VIEW_DB=$(ECO_FINAL)/final.odb VIEW_SPEF=$(ECO_FINAL)/final.spef \
	    VIEW_SDC=constraints/chan_func.sdc VIEW_FILE=$@ $(LAYPNR) -exit -no_init flow/views.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; tail -1 $@.log

# the [frozen] table of the partition's ECO configuration, written from the patch report, and
# a check that the committed table is the one that this build's patch gives
.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_CHAN)/edits.tcl scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_CHAN)/patch.rpt signoff/drumfish_chan_eco.frozen.toml

# $(1) patch report, $(2) table written from it
eco_frozen_compare = { $(PYTHON) scripts/eco_frozen.py $(1) $(2) && diff signoff/drumfish_chan_eco.frozen.toml $(2) \
    && echo "ECO FROZEN PASS: the committed table is this build's"; } \
    || { echo "ECO FROZEN FAIL: the committed table differs from this build's"; false; }

check-eco-frozen: $(ECO_CHAN)/edits.tcl scripts/eco_frozen.py
	$(call eco_frozen_compare,$(ECO_CHAN)/patch.rpt,$(ECO_CHAN)/frozen.toml)

# the same with one removed cell left out of the patch report
.PHONY: check-eco-frozen-fails
check-eco-frozen-fails: $(ECO_CHAN)/edits.tcl scripts/eco_frozen.py
	awk '/^  removed / && !dropped { dropped = 1; next } { print }' $(ECO_CHAN)/patch.rpt > $(ECO_CHAN)/patch_bad.rpt
	@$(call must_fail,$(call eco_frozen_compare,$(ECO_CHAN)/patch_bad.rpt,$(ECO_CHAN)/frozen_bad.toml) \
	    ,$(ECO_CHAN)/frozen_bad.log,ECO FROZEN,"ECO FROZEN FAIL")

# the ECO's synthesized netlist against the patched RTL, with release 1.1's job
# The routed ECO netlist is proved equal to this netlist by the sign-off command's equiv check.
# eqcheck's own proof of the routed netlist against the RTL found no difference and no proof in
# 1,500 s (record eco-1), so the proof runs in these two steps.
ECO_EQ_DIR := $(ECO_DIR)/equiv
.PHONY: equiv-eco
equiv-eco: $(ECO_EQ_DIR)/pass

$(ECO_EQ_DIR)/pass: CHAN_SOURCES := $(ECO_CHAN_SOURCES)
$(ECO_EQ_DIR)/pass: CHAN_SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_EQ_DIR)/pass: $(ECO_SYNTH_DIR)/synth.v tools/eqcheck_chan.yaml tools/eqcheck_chan_x.txt tools/remove_port.tcl
	$(call chan_equiv_setup,$(ECO_EQ_DIR))
	$(call chan_equiv_run,$(ECO_EQ_DIR),$(ECO_SYNTH_DIR)/synth.v)
	touch $@

# a picture of the ECO partition's cells, the ECO's own highlighted
.PHONY: image-eco
image-eco: $(ECO_CHAN)/eco_cells.png

ECO_IMAGE_HIGHLIGHT := eco_* u_regs.g_cmd_word* u_regs.u_mrw_* u_regs.u_mrr_*
STAGE_INPUTS_image-eco = $(ECO_FINAL)/final.def flow/chan/image.tcl
STAGE_SETTINGS_image-eco = $(OPENROAD_VERSION) $(ECO_IMAGE_HIGHLIGHT)
$(STAMPS)/image-eco.sum: | $(ECO_FINAL)/final.def

$(ECO_CHAN)/eco_cells.png: $(STAMPS)/image-eco.sum
	DEF_FILE=$(ECO_FINAL)/final.def IMAGE_FILE=$@ IMAGE_HIGHLIGHT='$(ECO_IMAGE_HIGHLIGHT)' \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/chan/image.tcl

# a speed grade synthesizes and proves its patched sources
ifneq ($(GRADE),)
$(STAMPS)/synth-chan.sum $(STAMPS)/synth-top.sum $(STAMPS)/equiv-chan.sum check-late-ack check-timers-fails \
    check-sweep-fails: | $(ECO_SRC)/applied
endif
