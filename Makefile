SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps
TECH_DIR := $(BUILD)/tech
PLATFORM := $(FLOW_HOME)/platforms/asap7

CHAN_SOURCES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
TOP_SOURCES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHAN_SYNTH_NETLIST := $(BUILD)/chan/synth/synth.v
TOP_SYNTH_NETLIST := $(BUILD)/top/synth/synth.v

.PHONY: all tech synth-chan synth-top equiv-chan floorplan-chan place-chan FORCE

all: equiv-chan

# technology set-up, shared by both levels
TECH_FILES := $(addprefix $(TECH_DIR)/,tech.tcl tech.mk set_rc.tcl make_tracks.tcl layers.txt dont_use.txt \
    synth_dont_use.txt signal_cells.txt clock_cells.txt hold_cells.txt)
STAGE_INPUTS_tech = flow/tech_setup.tcl $(PLATFORM)/config.mk $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules \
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

ifeq ($(wildcard tools/flow.mk),)
floorplan-chan place-chan:
	@echo "$@: the layout flow include tools/flow.mk is not in this checkout" >&2
	@exit 1
endif

# A stage runs again only when the content of its inputs or its settings change: each stamp is
# rewritten only then, so its date moves only then.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(STAGE_INPUTS_$*)) && echo '$(STAGE_SETTINGS_$*)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:
