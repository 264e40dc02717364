SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:

# speed grade: empty for the LPDDR5X-8533 grade of releases 1.1 and 1.2; GRADE=9600 builds the
# LPDDR5X-9600 grade in a folder of its own, from its own constraints, flow settings and sign-off
# configurations (the pattern rule %-9600 below runs any target so as TARGET-9600)
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_PERIOD_NS := $(if $(filter 9600,$(GRADE)),0.8333)
BUILD := build$(if $(GRADE),/$(GRADE))
STAMPS := $(BUILD)/stamps
TECH_DIR := $(BUILD)/tech
# the project's scripts find the set-up of the build folder through it
export TECH_DIR
PLATFORM := $(FLOW_HOME)/platforms/asap7

# The grade's sources are release 1.2's, patched in its build folder (tools/eco.mk).
RTL_CHAN_SOURCES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
RTL_TOP_SOURCES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHAN_SOURCES = $(if $(GRADE),$(ECO_CHAN_SOURCES),$(RTL_CHAN_SOURCES))
TOP_SOURCES = $(if $(GRADE),$(ECO_TOP_SOURCES),$(RTL_TOP_SOURCES))
CHAN_SYNTH_NETLIST := $(BUILD)/chan/synth/synth.v
TOP_SYNTH_NETLIST := $(BUILD)/top/synth/synth.v

.PHONY: all tech synth-chan synth-top equiv-chan floorplan-chan place-chan FORCE

all: equiv-chan

# technology set-up, shared by both levels
TECH_FILES := $(addprefix $(TECH_DIR)/,tech.tcl tech.mk set_rc.tcl make_tracks.tcl layers.txt dont_use.txt \
    synth_dont_use.txt signal_cells.txt clock_cells.txt hold_cells.txt)
STAGE_INPUTS_tech = flow/tech_setup.tcl flow/layer_rc.txt $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules \
    $(PLATFORM)/openRoad/make_tracks.tcl $(wildcard $(PLATFORM)/lef/asap7_tech_*.lef) \
    $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*L_1x_*.lef) $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*LVT_*_nldm_2*.lib*) \
    $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lef/fakeram_256x64.lef
STAGE_SETTINGS_tech = $(shell tclsh <<< 'puts [info patchlevel]')

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl: $(STAMPS)/tech.sum
	tclsh flow/tech_setup.tcl $(TECH_DIR)

$(filter-out $(TECH_DIR)/tech.tcl,$(TECH_FILES)): $(TECH_DIR)/tech.tcl

# stages, whose commands stand in the tool include
synth-chan: $(CHAN_SYNTH_NETLIST)
synth-top: $(TOP_SYNTH_NETLIST)
equiv-chan: $(BUILD)/chan/equiv/pass

-include tools/flow.mk
-include tools/flow_top.mk
include tools/tools.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/eco.mk

ifeq ($(wildcard tools/flow.mk),)
floorplan-chan place-chan:
	@echo "$@: the layout flow include tools/flow.mk is not in this checkout" >&2
	@exit 1
endif

# A stage runs again only when the content of its inputs or its settings change: each stamp is
# rewritten only then, so its date moves only then. Paths stand relative to the checkout, so that
# a checkout in another folder finds the same stamps. The stamps are brought up to date under
# make -n too, which then lists only the stages that would run; a stamp whose inputs are not
# built yet is left as it is there.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
$(STAMPS)/%.sum: FORCE
	+@mkdir -p $(@D); inputs="$(sort $(patsubst $(CURDIR)/%,%,$(STAGE_INPUTS_$*)))"; \
	    if test -n "$(DRY_RUN)" && ! ls $$inputs > /dev/null 2>&1; then echo "$*: inputs not built yet"; exit 0; fi; \
	    { sha256sum $$inputs && echo '$(subst $(CURDIR)/,,$(STAGE_SETTINGS_$*))'; } > $@.new \
	    || { rm -f $@.new; exit 1; }; \
	    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# flat timing of both levels from the sign-off runs' netlists and parasitics
FLAT_CHAN_RUN ?= build/signoff/drumfish_chan$(GRADE_SUFFIX)
FLAT_TOP_RUN ?= build/signoff/drumfish_top$(GRADE_SUFFIX)
FLAT_DIR := $(BUILD)/flat
FLAT_CASES := slow:SS:func fast:FF:func slow:SS:shift fast:FF:shift typical:TT:func
.PHONY: flat-timing flat-timing-fails

# the rclk tree's lag behind phy_clk at the FIFO that the partition's crossing bound allows
FLAT_LAG_ALLOWANCE := $(if $(GRADE),40,20)

# $(1) corner, $(2) mode, $(3) the top's SPEF, $(4) the partition's SPEF
flat_sta = TECH_TCL=$(TECH_DIR)/tech.tcl FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LAG_ALLOWANCE=$(FLAT_LAG_ALLOWANCE) \
    FLAT_SDC="constraints/top_$(2)$$(test $(2) = func && echo $(GRADE_SUFFIX)).sdc constraints/flat_crossings.sdc" \
    FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_CHAN_NETLIST=$(FLAT_CHAN_RUN)/layout/final.v \
    FLAT_TOP_SPEF=$(3) FLAT_CHAN_SPEF=$(4) sta -no_init -exit scripts/flat_timing.tcl

# The cases run side by side, each in a session of its own.
flat-timing: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FLAT_DIR)
	@for case in $(FLAT_CASES); do IFS=: read corner spef mode <<< "$$case"; \
	    $(call flat_sta,$$corner,$$mode,$(FLAT_TOP_RUN)/parasitics/$$spef.spef,$(FLAT_CHAN_RUN)/parasitics/$$spef.spef) \
	    > $(FLAT_DIR)/$$corner-$$mode.log 2>&1 & done; wait
	@for case in $(FLAT_CASES); do IFS=: read corner spef mode <<< "$$case"; log=$(FLAT_DIR)/$$corner-$$mode.log; \
	    grep -h "^flat: \|^FLAT " $$log; grep -q "^FLAT PASS" $$log || failed="$$failed $$corner-$$mode"; done; \
	    if test -n "$$failed"; then echo "FLAT FAIL:$$failed"; exit 1; fi; echo "FLAT PASS every case"

# the phy_clk latency that the integration notes ask of the chip, against flat timing
.PHONY: check-clock-latency check-clock-latency-fails

check-clock-latency:
	@$(call judged,$(PYTHON) scripts/check_clock_latency.py --flat $(FLAT_DIR) $(if $(GRADE),--grade $(GRADE)),$(FLAT_DIR)/latency.log,LATENCY)

check-clock-latency-fails:
	sed 's/^``phy_clk``  *SS  *\([0-9.]*\) ps/``phy_clk``  SS  1\1 ps/' doc/integration.rst > $(FLAT_DIR)/integration_bad.rst
	@$(call must_fail,$(PYTHON) scripts/check_clock_latency.py --notes $(FLAT_DIR)/integration_bad.rst --flat $(FLAT_DIR),$(FLAT_DIR)/latency_bad.log,LATENCY,"LATENCY FAIL SS")

# every level from a clean checkout to GDS, each judged by the sign-off command, then the
# project's own checks; a failing step fails the target once the rest has run
SIGNOFF_JOBS ?= 4
# --record after a change that moves the figures, --release for a release run
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flat-timing check-clock-latency check-x-chan check-x-top check-scan-chan check-scan-top \
    check-late-ack check-vt check-rc-chan check-margins-chan check-margins-top check-nested-pins \
    equiv-chan
# a grade's placed partition is held to its own starting utilization as well
GRADE_CHECKS := $(if $(GRADE),check-floorplan-chan)
.PHONY: signoff signoff-chan signoff-top

signoff-chan: final-chan
	signoff run signoff/drumfish_chan$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: final-top
	signoff run signoff/drumfish_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-chan-eco: eco-chan
	signoff run signoff/drumfish_chan_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: final-top views-eco gds-top-eco
	signoff run signoff/drumfish_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the same checks on release 1.2, whose partition is the ECO's
# Only the checks' own variables are set, so that no stage's stamp sees other sources.
ECO_CHECK_VARS = XCHECK_CHAN_SOURCES="$(ECO_CHAN_SOURCES)" XCHECK_TOP_SOURCES="$(ECO_TOP_SOURCES)" \
    CHECKS_DIR=$(ECO_DIR)/checks FLAT_DIR=$(ECO_DIR)/flat \
    FLAT_CHAN_RUN=build/signoff/drumfish_chan_eco FLAT_TOP_RUN=build/signoff/drumfish_top_eco \
    TOP_SIGNOFF_RUN=build/signoff/drumfish_top_eco XCHECK_CHAN_NETLIST=$(ECO_FINAL)/final.v \
    SCAN_CHAN_DEF=$(ECO_FINAL)/final.def SCAN_CHAN_CHAINS=$(ECO_CHAN)/scan_chains.txt \
    SCAN_TOP_CHAN_NETLIST=$(ECO_FINAL)/final.v
ECO_SIGNOFF_CHECKS := flat-timing check-clock-latency check-x-chan check-x-top check-scan-chan check-scan-top \
    check-nested-pins equiv-eco check-eco-frozen
.PHONY: signoff-chan-eco signoff-top-eco signoff-eco-checks

signoff-eco-checks:
	@failed=""; \
	    for check in $(ECO_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) \
	    || failed="$$failed $$check"; done; \
	    if test -n "$$failed"; then echo "signoff-eco-checks: failed:$$failed"; exit 1; fi

# one grade's levels and checks in its build folder, the partition before the top
.PHONY: signoff-levels
signoff-levels:
	@failed=""; \
	    $(MAKE) --no-print-directory signoff-chan || failed="$$failed signoff-chan"; \
	    $(MAKE) --no-print-directory views-chan signoff-top || failed="$$failed signoff-top"; \
	    for check in $(SIGNOFF_CHECKS) $(GRADE_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	    if test -n "$$failed"; then echo "signoff-levels$(GRADE_SUFFIX): failed:$$failed"; exit 1; fi

# release 1.1's database and sign-off first, then the ECO's, then the LPDDR5X-9600 grade's
signoff:
	@failed=""; \
	    $(MAKE) --no-print-directory signoff-levels || failed="$$failed signoff-levels"; \
	    $(MAKE) --no-print-directory signoff-chan-eco || failed="$$failed signoff-chan-eco"; \
	    $(MAKE) --no-print-directory signoff-top-eco || failed="$$failed signoff-top-eco"; \
	    $(MAKE) --no-print-directory signoff-eco-checks || failed="$$failed signoff-eco-checks"; \
	    $(MAKE) --no-print-directory signoff-levels-9600 || failed="$$failed signoff-levels-9600"; \
	    if test -n "$$failed"; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"

# the LPDDR5X-9600 grade: any target in the grade's build folder, from its own constraints,
# settings and configurations, as TARGET-9600
%-9600:
	@$(MAKE) --no-print-directory $* GRADE=9600

# The ECO patch applies with no fuzz, since patch's default fuzz lands a hunk whose outer context
# lines changed without a word. Two trees that it must refuse: one with a run listed after the
# partition's last one, and one with a context line of that hunk edited.
ECO_PATCH_CASES := $(BUILD)/checks/eco-patch
.PHONY: check-eco-patch-fails

check-eco-patch-fails:
	@rm -rf $(ECO_PATCH_CASES)
	@for case in appended edited; do mkdir -p $(ECO_PATCH_CASES)/$$case && \
	    cp --parents -r $(ECO_COPIED) $(ECO_PATCH_CASES)/$$case/ || exit 1; done
	sed -i 's/^\( *\)"+test=offset"$$/&,\n\1"+test=extra"/' $(ECO_PATCH_CASES)/appended/designs/drumfish_chan.json
	sed -i 's/"+test=reset_lane",/"+test=reset_lane +seed=3",/' $(ECO_PATCH_CASES)/edited/designs/drumfish_chan.json
	@patch -p1 --dry-run -s -d $(ECO_PATCH_CASES)/edited -i $(CURDIR)/eco/training_words.patch > /dev/null \
	    || { echo "the edited tree should take the patch at the default fuzz"; exit 1; }
	@for case in appended edited; do \
	    $(call must_fail,patch -p1 -F0 --dry-run -d $(ECO_PATCH_CASES)/$$case -i $(CURDIR)/eco/training_words.patch \
	    ,$(ECO_PATCH_CASES)/$$case.log,Hunk,"Hunk #1 FAILED at 70"); done

# the top's SPEF with the wire to one partition's phy_clk pin made 100 times heavier
flat-timing-fails: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) tests/cases/rc_scaled_spef.py $(FLAT_TOP_RUN)/parasitics/SS.spef $(FLAT_DIR)/late_partition.spef 100 u_chan3:phy_clk
	@$(call must_fail,$(call flat_sta,slow,func,$(FLAT_DIR)/late_partition.spef,$(FLAT_CHAN_RUN)/parasitics/SS.spef) \
	    ,$(FLAT_DIR)/late_partition.log,FLAT,"FLAT FAIL phy_clk skew")

# the partition's SPEF with the wire from its rclk0 pin made 16 times heavier, so that the
# FIFO entries lag phy_clk by more than the crossing bound allows
.PHONY: flat-lag-fails
flat-lag-fails: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) tests/cases/rc_scaled_spef.py $(FLAT_CHAN_RUN)/parasitics/SS.spef $(FLAT_DIR)/late_rclk.spef 16 rclk0
	@$(call must_fail,$(call flat_sta,slow,func,$(FLAT_TOP_RUN)/parasitics/SS.spef,$(FLAT_DIR)/late_rclk.spef) \
	    ,$(FLAT_DIR)/late_rclk.log,FLAT,"FLAT FAIL crossing lag")

# the top's DRC markers that stand on the SRAM power pins inside the partitions, whose GDS
# leaves the SRAMs empty at the top (signoff/pending, drumfish_top:drc)
TOP_SIGNOFF_RUN ?= build/signoff/drumfish_top$(GRADE_SUFFIX)
NESTED_PINS_ARGS = --report $(TOP_SIGNOFF_RUN)/report.json --top-def $(TOP_SIGNOFF_RUN)/layout/final.def \
    --chan-def $(FLAT_CHAN_RUN)/layout/final.def --sram-lef $(PLATFORM)/lef/fakeram_256x64.lef
.PHONY: check-nested-pins check-nested-pins-fails

check-nested-pins:
	@mkdir -p $(FLAT_DIR)
	@$(call judged,$(PYTHON) scripts/check_nested_pins.py $(NESTED_PINS_ARGS) \
	    --violations $(TOP_SIGNOFF_RUN)/drc/violations.txt,$(FLAT_DIR)/nested_pins.log,NESTED PINS)

# the same markers with the first one moved 0.3 um off its pin
check-nested-pins-fails:
	@mkdir -p $(FLAT_DIR)
	awk 'BEGIN { moved = 0 } $$1 == "M4.W.3" && !moved { $$3 += 0.3; $$5 += 0.3; moved = 1 } { print }' \
	    $(TOP_SIGNOFF_RUN)/drc/violations.txt > $(FLAT_DIR)/violations_moved.txt
	@$(call must_fail,$(PYTHON) scripts/check_nested_pins.py $(NESTED_PINS_ARGS) \
	    --violations $(FLAT_DIR)/violations_moved.txt,$(FLAT_DIR)/nested_pins_bad.log,NESTED PINS,"NESTED PINS FAIL: 1 markers lie elsewhere")

# per-layer RC of the estimates, fitted to the extraction of a sign-off run on the routed partition
# and written to flow/layer_rc.txt for the technology set-up
# The layout is not a prerequisite: a new fit changes the set-up, which would rebuild the layout
# away from the run that extracted it.
FIT_RUN ?= chan-rc1
FIT_DIR := $(BUILD)/chan/fit
FIT_DEF ?= $(CHAN_BUILD)/final/final.def
fit_layer_rc = $(PYTHON) scripts/fit_layer_rc.py --def $(1) --spef $(CHAN_SIGNOFF_RUN)/parasitics/SS.spef \
    --global-route $(FIT_DIR)/global_route --tech-lef $(call tech_list,TECH_LEF) --kit-rc $(PLATFORM)/setRC.tcl \
    --run $(FIT_RUN)
.PHONY: fit-layer-rc fit-layer-rc-fails

fit-layer-rc: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FIT_DIR)
	FIT_DEF=$(FIT_DEF) FIT_OUTPUT=$(FIT_DIR)/global_route $(OPENROAD) -exit -no_init -no_splash -threads 2 \
	    scripts/global_route_lengths.tcl > $(FIT_DIR)/global_route.log 2>&1 || { tail -5 $(FIT_DIR)/global_route.log; exit 1; }
	@$(call judged,$(call fit_layer_rc,$(FIT_DEF)) --signoff-report $(CHAN_SIGNOFF_RUN)/report.json --output flow/layer_rc.txt \
	    ,$(FIT_DIR)/fit.log,FIT)

# the placed layout, which has no routed wire, against the routed one's estimates and extraction
fit-layer-rc-fails:
	@test -f $(FIT_DIR)/global_route.rest.spef || { echo "run make fit-layer-rc first"; exit 1; }
	@$(call must_fail,$(call fit_layer_rc,$(CHAN_BUILD)/placed.def) --output $(FIT_DIR)/unrouted.txt \
	    ,$(FIT_DIR)/unrouted.log,FIT,"FIT FAIL: only 0 routed signal nets")

# the hand-off timing views read back in the timer, each against its level's own timing at
# the same corner: the netlist and SPEF of the set, the partition by its own view at the top;
# and the hand-off SDC of each mode and corner, timed in a session without the sign-off
# command's helper, against the same netlist and SPEF under the level's own constraints
# Release 1.1's set, release 1.2's and the LPDDR5X-9600 grade's are each checked in turn.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(HANDOFF)/check
HANDOFF_TOLERANCE ?= 5
HANDOFF_PORTS_drumfish_chan := dfi_rddata[0] dfi_rddata_valid cl_rdata[0] tx0_dq[0] dly_rd1[5] ca_ca[0] \
    dfi_wrdata[0] dfi_address[0] bc_addr[0] rx0_dq[0] rx1_valid
HANDOFF_PORTS_drumfish_top := ch0_dfi_rddata[0] ch7_dfi_rddata_valid ch3_tx0_dq[0] ch4_ca_ca[0] apb_prdata[0] \
    ch0_dfi_wrdata[0] ch7_dfi_address[0] ch0_rx0_dq[0] ch5_rx1_valid apb_paddr[2]
HANDOFF_CHECK_MODES := func shift
.PHONY: check-handoff check-handoff-set check-handoff-fails check-handoff-sdc-fails

# $(1) level, $(2) corner, $(3) step, $(4) the hand-off view, $(5) mode of an SDC step
# The constraints step runs in openroad, where the sign-off command reads the constraints.
handoff_compare = TECH_TCL=$(TECH_DIR)/tech.tcl COMPARE_STEP=$(3) COMPARE_LEVEL=$(1) COMPARE_CORNER=$(2) \
    COMPARE_MODE=$(5) COMPARE_PORTS='$(HANDOFF_PORTS_$(1))' \
    COMPARE_FIGURES=$(HANDOFF_CHECK_DIR)/$(1)_$(if $(5),$(5)_)$(2).figures COMPARE_TOLERANCE=$(HANDOFF_TOLERANCE) \
    COMPARE_NETLIST=$(HANDOFF)/$(1)/$(1).v COMPARE_SDC=$(HANDOFF_SDC_$(subst drumfish_,,$(1))_$(or $(5),func)) \
    COMPARE_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef COMPARE_VIEW=$(4) \
    COMPARE_LIBS='$(if $(filter drumfish_top,$(1)),$(HANDOFF)/drumfish_chan/drumfish_chan_$(2).lib)' \
    COMPARE_LEFS='$(if $(filter drumfish_top,$(1)),$(HANDOFF)/drumfish_chan/drumfish_chan.lef)' \
    $(if $(filter constraints,$(3)),$(OPENROAD) -no_splash -threads 1,sta) -no_init -exit scripts/handoff_compare.tcl

# $(1) level, $(2) corner, $(3) mode, $(4) the hand-off SDC: both SDC steps
handoff_sdc_compare = { $(call handoff_compare,$(1),$(2),constraints,,$(3)) && \
    $(call handoff_compare,$(1),$(2),delivered,$(4),$(3)); }

# $(1) level, $(2) corner: the timing view's steps into one log, then each mode's SDC steps into one
handoff_case = { $(call handoff_compare,$(1),$(2),own,) && \
    $(call handoff_compare,$(1),$(2),view,$(HANDOFF)/$(1)/$(1)_$(2).lib); } > $(HANDOFF_CHECK_DIR)/$(1)-$(2).log 2>&1; \
    $(foreach mode,$(HANDOFF_CHECK_MODES),$(call handoff_sdc_compare,$(1),$(2),$(mode),$(HANDOFF)/$(1)/$(1)_$(mode)_$(2).sdc) \
    > $(HANDOFF_CHECK_DIR)/$(1)-$(mode)-$(2).log 2>&1;)

HANDOFF_CHECK_LOGS := $(foreach level,drumfish_chan drumfish_top,$(foreach corner,slow typical fast,$(level)-$(corner) \
    $(foreach mode,$(HANDOFF_CHECK_MODES),$(level)-$(mode)-$(corner))))

check-handoff:
	@failed=""; \
	    $(MAKE) --no-print-directory check-handoff-set || failed="$$failed release-1.1"; \
	    $(MAKE) --no-print-directory check-handoff-set HANDOFF=build/handoff-eco || failed="$$failed release-1.2"; \
	    $(MAKE) --no-print-directory check-handoff-set-9600 || failed="$$failed grade-9600"; \
	    if test -n "$$failed"; then echo "HANDOFF FAIL sets:$$failed"; exit 1; fi; echo "HANDOFF PASS every set"

# one set; each level's corners run side by side, each session with one corner loaded
check-handoff-set:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(foreach level,drumfish_chan drumfish_top,$(foreach corner,slow typical fast,( $(call handoff_case,$(level),$(corner)) ) &) wait;)
	@for case in $(HANDOFF_CHECK_LOGS); do log=$(HANDOFF_CHECK_DIR)/$$case.log; \
	    grep -h "^HANDOFF \(PASS\|FAIL\)" $$log || tail -3 $$log; \
	    grep -q "^HANDOFF PASS" $$log || failed="$$failed $$case"; done; \
	    if test -n "$$failed"; then echo "HANDOFF FAIL $(HANDOFF):$$failed"; exit 1; fi; \
	    largest=$$(cd $(HANDOFF_CHECK_DIR) && grep -o "largest difference [0-9.]* ps" $(addsuffix .log,$(HANDOFF_CHECK_LOGS)) \
	    | sort -t' ' -k3 -g | tail -1 | sed 's/\.log:largest difference / /'); \
	    echo "HANDOFF PASS $(HANDOFF): every level, corner and mode; largest difference $${largest#* } ($${largest%% *})"

# each top timed on the files of its set alone: the top's netlist, SPEF and SDC of a mode with
# the partition's shipped timing view, at SS and FF in both modes; setup and hold must be met
HANDOFF_TIMING_CASES := slow:func fast:func slow:shift fast:shift
.PHONY: check-handoff-timing check-handoff-timing-set check-handoff-timing-fails

# $(1) corner, $(2) mode, $(3) an SDC in place of the set's
handoff_timing = TECH_TCL=$(TECH_DIR)/tech.tcl TIMING_HANDOFF=$(HANDOFF) TIMING_CORNER=$(1) TIMING_MODE=$(2) \
    TIMING_SDC=$(3) sta -no_init -exit scripts/handoff_timing.tcl

check-handoff-timing:
	@failed=""; \
	    $(MAKE) --no-print-directory check-handoff-timing-set || failed="$$failed release-1.1"; \
	    $(MAKE) --no-print-directory check-handoff-timing-set HANDOFF=build/handoff-eco || failed="$$failed release-1.2"; \
	    $(MAKE) --no-print-directory check-handoff-timing-set-9600 || failed="$$failed grade-9600"; \
	    if test -n "$$failed"; then echo "HANDOFF TIMING FAIL sets:$$failed"; exit 1; fi; echo "HANDOFF TIMING PASS every set"

check-handoff-timing-set: $(TECH_DIR)/tech.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for case in $(HANDOFF_TIMING_CASES); do IFS=: read corner mode <<< "$$case"; \
	    $(call handoff_timing,$$corner,$$mode) > $(HANDOFF_CHECK_DIR)/timing-$$mode-$$corner.log 2>&1 & done; wait
	@for case in $(HANDOFF_TIMING_CASES); do IFS=: read corner mode <<< "$$case"; \
	    log=$(HANDOFF_CHECK_DIR)/timing-$$mode-$$corner.log; \
	    grep -h "^HANDOFF TIMING \(PASS\|FAIL\)" $$log || tail -3 $$log; \
	    grep -q "^HANDOFF TIMING PASS" $$log || failed="$$failed $$mode-$$corner"; done; \
	    if test -n "$$failed"; then echo "HANDOFF TIMING FAIL $(HANDOFF):$$failed"; exit 1; fi; \
	    echo "HANDOFF TIMING PASS $(HANDOFF): setup and hold met at SS and FF in both modes"

# the top's functional SDC at SS with every clock period cut by a fifth
check-handoff-timing-fails: $(TECH_DIR)/tech.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	awk '/^create_clock / { for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) = sprintf("%.6f", $$(i + 1) * 0.8) } { print }' \
	    $(HANDOFF)/drumfish_top/drumfish_top_func_slow.sdc > $(HANDOFF_CHECK_DIR)/periods_cut.sdc
	@$(call must_fail,$(call handoff_timing,slow,func,$(HANDOFF_CHECK_DIR)/periods_cut.sdc) \
	    ,$(HANDOFF_CHECK_DIR)/timing_periods_cut.log,HANDOFF TIMING,"HANDOFF TIMING FAIL .* setup WNS -")

# the partition's fast view offered as its slow one
check-handoff-fails:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call must_fail,{ $(call handoff_compare,drumfish_chan,slow,own,) && \
	    $(call handoff_compare,drumfish_chan,slow,view,$(HANDOFF)/drumfish_chan/drumfish_chan_fast.lib); } \
	    ,$(HANDOFF_CHECK_DIR)/wrong_corner.log,HANDOFF,"HANDOFF FAIL drumfish_chan slow")

# the partition's functional SDC at SS with the output budget of dfi_rddata[0] 20 ps longer
check-handoff-sdc-fails:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	awk '/^set_output_delay / && / -max / && /\[get_ports \{dfi_rddata\[0\]\}\]$$/ { $$2 = sprintf("%.6f", $$2 + 20) } { print }' \
	    $(HANDOFF)/drumfish_chan/drumfish_chan_func_slow.sdc > $(HANDOFF_CHECK_DIR)/budget_changed.sdc
	@$(call must_fail,$(call handoff_sdc_compare,drumfish_chan,slow,func,$(HANDOFF_CHECK_DIR)/budget_changed.sdc) \
	    ,$(HANDOFF_CHECK_DIR)/budget_changed.log,HANDOFF,"HANDOFF FAIL drumfish_chan slow func: .*dfi_rddata\[0\]")
