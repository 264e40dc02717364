# project checks that the sign-off command does not make
CHECKS_DIR := $(BUILD)/checks
CHECK_POPPY = $(POPPY) sim --threads 2 --build-threads 2 --seed $(SEED)
OPENROAD ?= openroad
PYTHON ?= python3

# A run passes on exit 0 with its PASS line. Its verdict lines are shown either way.
# $(1) command, $(2) log, $(3) prefix of the verdict lines
define judged
$(1) > $(2) 2>&1; status=$$?; grep -h "^$(3) \|^ERROR" $(2); \
    if test $$status -ne 0 || grep -q "^$(3) \(FAIL\|ERROR\)" $(2) || ! grep -q "^$(3) PASS" $(2); then \
    echo "failed with exit $$status, see $(2)"; tail -3 $(2); exit 1; fi
endef

# A run that must fail: non-zero exit and every expected line present.
# $(1) command, $(2) log, $(3) prefix of the verdict lines, $(4) expected lines
define must_fail
$(1) > $(2) 2>&1; status=$$?; grep -h "^$(3) \|^ERROR" $(2); \
    test $$status -ne 0 || { echo "expected a failure, the run passed"; exit 1; }; \
    for line in $(4); do grep -q "$$line" $(2) || { echo "missing: $$line"; exit 1; }; done
endef

.PHONY: check-x-chan check-x-top check-x-fails check-vt check-vt-fails check-scan-chan check-scan-fails \
    check-scan-count-fails

# four-state reset: RTL and netlist from unknown registers
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_CHAN_NETLIST ?= $(CHAN_SYNTH_NETLIST)
XCHECK_TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
XCHECK_RTL_MODELS := models/asap7_cells_sim.v models/fakeram_256x64.v
XCHECK_CHAN_SOURCES ?= $(CHAN_SOURCES)
XCHECK_TOP_SOURCES ?= $(TOP_SOURCES)
XCHECK_NETLIST_MODELS := $(SIM_DIR)/cells/asap7_cells.v models/fakeram_256x64.v

check-x-chan: $(XCHECK_CHAN_NETLIST) $(SIM_DIR)/cells/asap7_cells.v
	@mkdir -p $(XCHECK_DIR)
	@$(call judged,$(CHECK_POPPY) +incdir+tests/xcheck tests/xcheck/xcheck_chan.sv $(XCHECK_RTL_MODELS) \
	    $(XCHECK_CHAN_SOURCES) --top xcheck_chan +view=rtl,$(XCHECK_DIR)/chan_rtl.log,XCHECK)
	@$(call judged,$(CHECK_POPPY) +incdir+tests/xcheck tests/xcheck/xcheck_chan.sv $(XCHECK_NETLIST_MODELS) \
	    $(XCHECK_CHAN_NETLIST) --top xcheck_chan -nospecify +view=netlist,$(XCHECK_DIR)/chan_netlist.log,XCHECK)

check-x-top: $(XCHECK_TOP_NETLIST) $(XCHECK_CHAN_NETLIST) $(SIM_DIR)/cells/asap7_cells.v
	@mkdir -p $(XCHECK_DIR)
	@$(call judged,$(CHECK_POPPY) +incdir+tests/xcheck tests/xcheck/xcheck_top.sv $(XCHECK_RTL_MODELS) $(XCHECK_TOP_SOURCES) \
	    $(filter-out $(XCHECK_TOP_SOURCES),$(XCHECK_CHAN_SOURCES)) --top xcheck_top +view=rtl,$(XCHECK_DIR)/top_rtl.log,XCHECK)
	@$(call judged,$(CHECK_POPPY) +incdir+tests/xcheck tests/xcheck/xcheck_top.sv $(XCHECK_NETLIST_MODELS) $(XCHECK_TOP_NETLIST) \
	    $(XCHECK_CHAN_NETLIST) --top xcheck_top -nospecify +view=netlist,$(XCHECK_DIR)/top_netlist.log,XCHECK)

# the partition's RTL with the reset of the wck hold count taken out
XCHECK_BAD_DIR := $(XCHECK_DIR)/lost_reset
check-x-fails:
	@rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)
	@cp -r rtl $(XCHECK_BAD_DIR)/
	patch -s -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_lost_reset.patch
	@$(call must_fail,$(CHECK_POPPY) +incdir+tests/xcheck tests/xcheck/xcheck_chan.sv $(XCHECK_RTL_MODELS) \
	    $(addprefix $(XCHECK_BAD_DIR)/,$(CHAN_SOURCES)) --top xcheck_chan +view=rtl \
	    ,$(XCHECK_BAD_DIR)/run.log,XCHECK,"XCHECK FAIL drumfish_chan (rtl)" "XCHECK tx0_wck unknown")

# threshold-voltage mix of each level, the top with its partitions set aside
VT_CHAN_NETLIST ?= $(CHAN_LAST_NETLIST)
VT_TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)

check-vt: $(VT_CHAN_NETLIST) $(VT_TOP_NETLIST)
	$(PYTHON) scripts/check_vt_mix.py $(VT_CHAN_NETLIST)
	$(PYTHON) scripts/check_vt_mix.py $(VT_TOP_NETLIST) --block drumfish_chan

check-vt-fails:
	@mkdir -p $(CHECKS_DIR)/vt
	@$(call must_fail,$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_over_limit.v \
	    ,$(CHECKS_DIR)/vt/over.log,VT,"VT FAIL vt_over_limit: SLVT 40.0% of 10 cells")
	@$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_unknown_cell.v > $(CHECKS_DIR)/vt/unknown.log; \
	    test $$? -eq 2 && grep "^VT ERROR" $(CHECKS_DIR)/vt/unknown.log

# scan shift through every chain of the placed partition
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHAN_DEF ?= $(BUILD)/chan/placed.def
SCAN_CHAN_CHAINS ?= $(BUILD)/chan/scan_chains.txt

$(SCAN_DIR)/chan.v: $(SCAN_CHAN_DEF) scripts/def_to_verilog.tcl $(TECH_DIR)/tech.mk
	@mkdir -p $(@D)
	TECH_LEF="$(call tech_list,TECH_LEF)" CELL_LEFS="$(call tech_list,CELL_LEFS)" \
	    MACRO_LEFS="$(call tech_list,SRAM_LEF)" DEF_FILE=$< VERILOG_FILE=$@ \
	    $(OPENROAD) -exit -no_init -no_splash scripts/def_to_verilog.tcl > $(SCAN_DIR)/chan_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/chan_netlist.log; exit 1; }

# $(1) netlist whose scan flops are counted against the chain list
scan_args = $$($(PYTHON) scripts/scan_chain_args.py $(SCAN_CHAN_CHAINS) 4 $(1)) || exit 1

check-scan-chan: $(SCAN_DIR)/chan.v $(SCAN_CHAN_CHAINS) $(SIM_DIR)/cells/asap7_cells.v
	@args=$(call scan_args,$<); $(call judged,$(CHECK_POPPY) +incdir+tests/xcheck +incdir+tests/scan tests/scan/scan_chan.sv \
	    $(XCHECK_NETLIST_MODELS) $< --top scan_chan -nospecify $$args,$(SCAN_DIR)/chan.log,SCAN)

# the same netlist with the scan input of one flop in the middle of chain 2 left open
check-scan-fails: $(SCAN_DIR)/chan.v $(SCAN_CHAN_CHAINS) $(SIM_DIR)/cells/asap7_cells.v
	$(PYTHON) tests/cases/scan_cut_link.py $< $(SCAN_CHAN_CHAINS) 2 $(SCAN_DIR)/chan_cut.v
	@args=$(call scan_args,$(SCAN_DIR)/chan_cut.v); $(call must_fail,$(CHECK_POPPY) +incdir+tests/xcheck +incdir+tests/scan tests/scan/scan_chan.sv \
	    $(XCHECK_NETLIST_MODELS) $(SCAN_DIR)/chan_cut.v --top scan_chan -nospecify $$args \
	    ,$(SCAN_DIR)/chan_cut.log,SCAN,"SCAN FAIL chain 2" "SCAN PASS chain 0" "SCAN PASS chain 1" "SCAN PASS chain 3")

# A case prints the flop that it changed, and the count must fail naming it.
# $(1) case, $(2) count, $(3) log, $(4) message after the flop's name
define must_name
flop=$$($(1)) || exit 1; $(call must_fail,$(2),$(3),SCAN,); \
    grep -qF -- "flop $$flop $(4)" $(3) || { echo "missing: flop $$flop $(4)"; exit 1; }
endef

# the flop count on edited copies of the netlist and chain list
# One flop of chain 2 is taken off its chain and its neighbours are joined, so every chain
# still shifts and only the count can see it. Then one flop is listed twice, and one renamed.
SCAN_COUNT_DIR := $(SCAN_DIR)/count
check-scan-count-fails: $(SCAN_DIR)/chan.v $(SCAN_CHAN_CHAINS)
	@mkdir -p $(SCAN_COUNT_DIR)
	@$(call must_name,$(PYTHON) tests/cases/scan_off_chain.py $< $(SCAN_CHAN_CHAINS) 2 \
	    $(SCAN_COUNT_DIR)/chan_off.v $(SCAN_COUNT_DIR)/chan_off.txt \
	    ,$(PYTHON) scripts/scan_chain_args.py $(SCAN_COUNT_DIR)/chan_off.txt 4 $(SCAN_COUNT_DIR)/chan_off.v \
	    ,$(SCAN_COUNT_DIR)/chan_off.log,is on no chain)
	@$(call must_name,$(PYTHON) tests/cases/scan_list_edit.py $(SCAN_CHAN_CHAINS) twice $(SCAN_COUNT_DIR)/chan_twice.txt \
	    ,$(PYTHON) scripts/scan_chain_args.py $(SCAN_COUNT_DIR)/chan_twice.txt 4 $< \
	    ,$(SCAN_COUNT_DIR)/chan_twice.log,is listed 2 times)
	@$(call must_name,$(PYTHON) tests/cases/scan_list_edit.py $(SCAN_CHAN_CHAINS) renamed $(SCAN_COUNT_DIR)/chan_renamed.txt \
	    ,$(PYTHON) scripts/scan_chain_args.py $(SCAN_COUNT_DIR)/chan_renamed.txt 4 $< \
	    ,$(SCAN_COUNT_DIR)/chan_renamed.log,of $(SCAN_COUNT_DIR)/chan_renamed.txt is not in)

# flow figures of the partition against a sign-off run of the same layout
CHAN_SIGNOFF_RUN ?= build/signoff/drumfish_chan$(GRADE_SUFFIX)
.PHONY: check-rc-chan check-rc-chan-fails check-margins-chan check-margins-fails

check-rc-chan: $(CHAN_BUILD)/final/final.def
	@$(call judged,RC_SDC=$(CHAN_SDC) RC_DEF=$< RC_SPEF=$(CHAN_SIGNOFF_RUN)/parasitics/SS.spef RC_SIGNOFF_REPORT=$(CHAN_SIGNOFF_RUN)/report.json RC_REPORT=$(CHAN_BUILD)/rc_correlation.rpt $(OPENROAD) -exit -no_init -no_splash scripts/rc_correlation.tcl,$(CHAN_BUILD)/rc_correlation.log,RC CORRELATION)

check-rc-chan-fails: $(CHAN_BUILD)/final/final.def
	$(PYTHON) tests/cases/rc_scaled_spef.py $(CHAN_SIGNOFF_RUN)/parasitics/SS.spef $(CHAN_BUILD)/rc_scaled.spef 2
	@$(call must_fail,RC_DEF=$< RC_SPEF=$(CHAN_BUILD)/rc_scaled.spef RC_REPORT=$(CHAN_BUILD)/rc_scaled.rpt $(OPENROAD) -exit -no_init -no_splash scripts/rc_correlation.tcl,$(CHAN_BUILD)/rc_scaled.log,RC CORRELATION,"RC CORRELATION FAIL: largest difference +")

# the build folder's stage reports and settings, the release's or a grade's
CHAN_MARGIN_INPUTS = --config $(CHAN_CONFIG_FILES) --placement $(CHAN_BUILD)/placed_slack.rpt \
    --clock-tree $(CHAN_BUILD)/reports/4_cts_slack.rpt --global-route $(CHAN_BUILD)/reports/5_grt_slack.rpt

check-margins-chan: $(CHAN_BUILD)/final/final.def
	@$(call judged,$(PYTHON) scripts/check_margins.py $(CHAN_MARGIN_INPUTS) --signoff $(CHAN_SIGNOFF_RUN)/report.json --layout $<,$(CHAN_BUILD)/margins.log,MARGINS)

check-margins-fails: $(CHAN_BUILD)/final/final.def
	@$(call must_fail,$(PYTHON) scripts/check_margins.py --config tests/cases/margins_bad.mk --signoff $(CHAN_SIGNOFF_RUN)/report.json --layout $<,$(CHAN_BUILD)/margins_bad.log,MARGINS,"placement optimistic by" "clock tree pessimistic by")

# the same figures of the top against its own sign-off run
TOP_MARGINS_RUN ?= build/signoff/drumfish_top$(GRADE_SUFFIX)
.PHONY: check-margins-top check-margins-top-fails

TOP_MARGIN_INPUTS = --config $(TOP_CONFIG_FILES) --placement $(TOP_BUILD)/placed.rpt \
    --clock-tree $(TOP_BUILD)/reports/4_cts_slack.rpt --global-route $(TOP_BUILD)/reports/5_grt_slack.rpt

check-margins-top: $(TOP_BUILD)/final/final.def
	@$(call judged,$(PYTHON) scripts/check_margins.py --level top $(TOP_MARGIN_INPUTS) --signoff $(TOP_MARGINS_RUN)/report.json --layout $<,$(TOP_BUILD)/margins.log,MARGINS)

check-margins-top-fails: $(TOP_BUILD)/final/final.def
	@$(call must_fail,$(PYTHON) scripts/check_margins.py --level top --config tests/cases/margins_top_bad.mk --signoff $(TOP_MARGINS_RUN)/report.json --layout $<,$(TOP_BUILD)/margins_bad.log,MARGINS,"placement pessimistic by" "global route optimistic by")

# the top's bus master with one partition's acknowledge forced late, a bench of its own
# because the sign-off bench may not reach inside the design
# A grade runs the bench on its patched copy of the sources, at its own period.
LATE_ACK_SEEDS := 1 2
BENCH_ROOT = $(if $(GRADE),$(ECO_SRC),.)
BENCH_PERIOD = $(if $(GRADE),+period_ns=$(GRADE_PERIOD_NS))
.PHONY: check-late-ack
check-late-ack:
	@mkdir -p $(CHECKS_DIR)/late_ack
	@for seed in $(LATE_ACK_SEEDS); do $(call judged,(cd $(BENCH_ROOT) && $(POPPY) sim --threads 2 --build-threads 2 \
	    -f tb/top/files_ack.f --top drumfish_top_ack_tb --seed $$seed +test=late_ack +seed=$$seed $(BENCH_PERIOD)) \
	    ,$(CHECKS_DIR)/late_ack/seed$$seed.log,BENCH); done

# the top bench's timers run with each timed write of its scenario 60 phy_clk cycles later than its
# plan counts, so that every scenario check must fail, on the grade's sources at its period too
# The simulator exits 0 on BENCH FAIL, so the run counts as failed unless it prints BENCH PASS.
TIMERS_BAD_DELAY := 60
TIMERS_BAD_LINES := "bench: the drift intervals do not end once" "bench: the retrain enables were not cleared" \
    "bench: the timers were switched off too late"
.PHONY: check-timers-fails
check-timers-fails:
	@mkdir -p $(CHECKS_DIR)/timers
	@$(call must_fail,(cd $(BENCH_ROOT) && $(POPPY) sim --threads 2 --build-threads 2 -f tb/top/files.f \
	    --top drumfish_top_tb --seed 1 +test=timers +seed=1 +write_delay=$(TIMERS_BAD_DELAY) $(BENCH_PERIOD)) 2>&1 \
	    | awk '{ print } /^BENCH PASS/ { passed = 1 } END { exit !passed }' \
	    ,$(CHECKS_DIR)/timers/late_writes.log,BENCH,$(TIMERS_BAD_LINES))
	@grep -h "^scenario margin" $(CHECKS_DIR)/timers/late_writes.log

# the rclk phase sweep on a copy of the sources whose read pointer restarts one entry behind, so that
# every lane reads one edge late at any phase, which the reference allows only inside the synchronizer's
# window; a grade runs its patched copy at its own period
SWEEP_FAILS_DIR := $(CHECKS_DIR)/sweep_fails
.PHONY: check-sweep-fails
check-sweep-fails:
	@rm -rf $(SWEEP_FAILS_DIR)
	@mkdir -p $(SWEEP_FAILS_DIR)
	@cp -r $(BENCH_ROOT)/rtl $(BENCH_ROOT)/tb models $(SWEEP_FAILS_DIR)/
	patch -s -p1 -F0 -d $(SWEEP_FAILS_DIR) < tests/cases/restart_one_late.patch
	@$(call must_fail,(cd $(SWEEP_FAILS_DIR) && $(CHECK_POPPY) --timescale 1ns/1ps -f tb/chan/files.f -DSYNC_WINDOW_MODEL --top drumfish_chan_tb \
	    +test=train +sweep=phase $(BENCH_PERIOD)),$(SWEEP_FAILS_DIR)/run.log,BENCH,"BENCH FAIL" "the reference allows")

# scan shift through every chain of the top, with the partitions' final netlist in each instance
SCAN_TOP_NETLIST ?= $(BUILD)/top/final/final.v
SCAN_TOP_CHAN_NETLIST ?= $(BUILD)/chan/final/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/scan_chains.txt
SCAN_TOP_INPUTS = $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAN_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_CHAN_CHAINS) \
    $(SIM_DIR)/cells/asap7_cells.v
.PHONY: check-scan-top check-scan-top-fails

scan_top_args = $$($(PYTHON) scripts/scan_top_args.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_CHAN_CHAINS) \
    $(SCAN_TOP_CHAN_NETLIST)) || exit 1

check-scan-top: $(SCAN_TOP_INPUTS)
	@mkdir -p $(SCAN_DIR)
	@args=$(scan_top_args); $(call judged,$(CHECK_POPPY) +incdir+tests/xcheck +incdir+tests/scan tests/scan/scan_top.sv $(XCHECK_NETLIST_MODELS) \
	    $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAN_NETLIST) --top scan_top -nospecify $$args,$(SCAN_DIR)/top.log,SCAN)

# the same netlists with the scan input of one flop in the middle of lane chain 0 left open in
# partition 5 only, which is chain 20 at the top, then the flop count with one flop taken off a
# partition chain and one off top chain 33
SCAN_CUT_INSTANCE := u_chan5
SCAN_CUT_CHAIN := 20
SCAN_CUT_PASSING := $(foreach chain,$(filter-out $(SCAN_CUT_CHAIN),$(shell seq 0 33)),"SCAN PASS chain $(chain):")

check-scan-top-fails: $(SCAN_TOP_INPUTS)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/cases/scan_cut_link.py $(SCAN_TOP_CHAN_NETLIST) $(SCAN_CHAN_CHAINS) 0 $(SCAN_DIR)/chan_lane_cut.v
	$(PYTHON) tests/cases/scan_cut_instance.py $(SCAN_TOP_NETLIST) $(SCAN_DIR)/chan_lane_cut.v $(SCAN_CUT_INSTANCE) \
	    $(SCAN_DIR)/top_cut.v $(SCAN_DIR)/chan_lane_cut_renamed.v
	@args=$(scan_top_args); $(call must_fail,$(CHECK_POPPY) +incdir+tests/xcheck +incdir+tests/scan tests/scan/scan_top.sv $(XCHECK_NETLIST_MODELS) \
	    $(SCAN_DIR)/top_cut.v $(SCAN_TOP_CHAN_NETLIST) $(SCAN_DIR)/chan_lane_cut_renamed.v --top scan_top -nospecify $$args \
	    ,$(SCAN_DIR)/top_cut.log,SCAN,"SCAN FAIL chain $(SCAN_CUT_CHAIN):" $(SCAN_CUT_PASSING))
	@mkdir -p $(SCAN_COUNT_DIR)
	@$(call must_name,$(PYTHON) tests/cases/scan_off_chain.py $(SCAN_TOP_CHAN_NETLIST) $(SCAN_CHAN_CHAINS) 2 \
	    $(SCAN_COUNT_DIR)/top_chan_off.v $(SCAN_COUNT_DIR)/top_chan_off.txt \
	    ,$(PYTHON) scripts/scan_top_args.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_COUNT_DIR)/top_chan_off.txt \
	    $(SCAN_COUNT_DIR)/top_chan_off.v,$(SCAN_COUNT_DIR)/top_chan_off.log,is on no chain)
	@$(call must_name,$(PYTHON) tests/cases/scan_off_chain.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) 33 \
	    $(SCAN_COUNT_DIR)/top_off.v $(SCAN_COUNT_DIR)/top_off.txt \
	    ,$(PYTHON) scripts/scan_top_args.py $(SCAN_COUNT_DIR)/top_off.v $(SCAN_COUNT_DIR)/top_off.txt $(SCAN_CHAN_CHAINS) \
	    $(SCAN_TOP_CHAN_NETLIST),$(SCAN_COUNT_DIR)/top_off.log,is on no chain)
