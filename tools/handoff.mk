LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3

# hand-off views of both levels, from their final databases
# Each level's set stands in build/handoff/LEVEL with a manifest beside it, release 1.2's in
# build/handoff-eco and the LPDDR5X-9600 grade's in build/9600/handoff. The partition's
# abstract is a copy of the one that the top was built with. The SPEF of every corner is the
# flow's own extraction, or with HANDOFF_CHAN_SIGNOFF or HANDOFF_TOP_SIGNOFF naming a
# sign-off run folder of the same layout, that run's. Both levels' timing views and the SDC
# of each mode and corner are written on the SPEF of the set, so the partition's hand-off
# views differ from its build views once a sign-off run is named.
HANDOFF_CHAN_SIGNOFF ?=
HANDOFF_TOP_SIGNOFF  ?=
HANDOFF_SIGNOFF_chan  = $(HANDOFF_CHAN_SIGNOFF)
HANDOFF_SIGNOFF_top   = $(HANDOFF_TOP_SIGNOFF)
# the partition's final layout and views, the build folder's unless a make for the ECO names its own
HANDOFF_FINAL_chan ?= $(CHAN_BUILD)/final
HANDOFF_FINAL_top  := $(TOP_BUILD)/final
HANDOFF_CHAN_VIEWS ?= $(CHAN_VIEWS)
HANDOFF_TOP_GDS    ?= $(HANDOFF_FINAL_top)/final.gds
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_CHAN := $(HANDOFF)/drumfish_chan
HANDOFF_TOP  := $(HANDOFF)/drumfish_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SET  := $(notdir $(HANDOFF))
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# each level's constraints by mode; a speed grade has functional constraints of its own
HANDOFF_SDC_chan_func  := constraints/chan_func$(GRADE_SUFFIX).sdc
HANDOFF_SDC_chan_shift := constraints/chan_shift.sdc
HANDOFF_SDC_top_func   := constraints/top_func$(GRADE_SUFFIX).sdc
HANDOFF_SDC_top_shift  := constraints/top_shift.sdc

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))

HANDOFF_CHAN_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAN)/drumfish_chan_$(corner).lib)
HANDOFF_CHAN_FILES := $(addprefix $(HANDOFF_CHAN)/drumfish_chan, .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).clocks) \
  $(HANDOFF_SDC_FILES))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/drumfish_top, .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(HANDOFF_SDC_FILES)) \
  $(addprefix $(HANDOFF_TOP)/,$(notdir $(wildcard views/slice_*.lef views/slice_*.lib)))

.PHONY: handoff handoff-views

# The partition's views are written after its layout in a make of their own, and the top
# in a third, so that each reads the finished files of the one before.
handoff:
	$(MAKE) --no-print-directory final-chan
	$(MAKE) --no-print-directory views-chan final-top
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory views-eco gds-top-eco
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff-eco HANDOFF_FINAL_chan=$(ECO_FINAL) \
	    HANDOFF_CHAN_VIEWS=$(ECO_VIEWS) HANDOFF_TOP_GDS=$(ECO_TOP)/final.gds HANDOFF_CHAN_SIGNOFF=$(HANDOFF_ECO_CHAN_SIGNOFF) \
	    HANDOFF_TOP_SIGNOFF=$(HANDOFF_ECO_TOP_SIGNOFF)
	$(MAKE) --no-print-directory final-chan GRADE=9600
	$(MAKE) --no-print-directory views-chan final-top GRADE=9600
	$(MAKE) --no-print-directory handoff-views GRADE=9600 HANDOFF_CHAN_SIGNOFF=$(HANDOFF_9600_CHAN_SIGNOFF) \
	    HANDOFF_TOP_SIGNOFF=$(HANDOFF_9600_TOP_SIGNOFF)

# the sign-off runs of the ECO and of the LPDDR5X-9600 grade whose parasitics their hand-off takes
HANDOFF_ECO_CHAN_SIGNOFF  ?=
HANDOFF_ECO_TOP_SIGNOFF   ?=
HANDOFF_9600_CHAN_SIGNOFF ?=
HANDOFF_9600_TOP_SIGNOFF  ?=

handoff-views: $(HANDOFF_CHAN)/manifest.txt $(HANDOFF_TOP)/manifest.txt

# parasitics of a level at a corner; $(1) chan or top, $(2) slow, typical or fast
handoff_spef = $(if $(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(patsubst \
  slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(2)))).spef,$(HANDOFF_FINAL_$(1))/final.spef)

# A sign-off run's parasitics serve only if the run read this final layout.
define handoff_signoff_pass
$(HANDOFF)/signoff_$(1).pass: $(HANDOFF_FINAL_$(1))/final.def FORCE
	mkdir -p $$(@D)
	$$(if $$(HANDOFF_SIGNOFF_$(1)),$$(PYTHON) scripts/handoff_manifest.py --verify-run $$(HANDOFF_SIGNOFF_$(1)) --def $$<)
	echo '$$(HANDOFF_SIGNOFF_$(1))' > $$@.new; cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call handoff_signoff_pass,chan))
$(eval $(call handoff_signoff_pass,top))

# content stamps of each level's set
# The release's and the ECO's sets share one stamp folder, so each stamp is named after the
# set's folder. The top's stamp holds the partition's hand-off views, so the top's views are
# written again only when those change in content.
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_procs.tcl flow/views.tcl flow/view_procs.tcl $(TECH_FILES)
handoff_signoff_spefs = $(foreach corner,SS TT FF,$(if $(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef))

STAGE_INPUTS_$(HANDOFF_SET)-chan = $(addprefix $(HANDOFF_FINAL_chan)/final.,odb def gds spef) \
  $(HANDOFF_CHAN_VIEWS)/drumfish_chan.lef $(call handoff_signoff_spefs,chan) $(HANDOFF_SDC_chan_func) \
  $(HANDOFF_SDC_chan_shift) $(HANDOFF_SCRIPTS)
STAGE_SETTINGS_$(HANDOFF_SET)-chan = $(CHAN_LAYPNR_VERSION) $(OPENROAD_VERSION) $(HANDOFF_CHAN_SIGNOFF)
$(STAMPS)/$(HANDOFF_SET)-chan.sum: | $(HANDOFF_FINAL_chan)/final.def $(HANDOFF_CHAN_VIEWS)/drumfish_chan.lef \
  $(HANDOFF)/signoff_chan.pass $(TECH_DIR)/tech.tcl

STAGE_INPUTS_$(HANDOFF_SET)-top = $(addprefix $(HANDOFF_FINAL_top)/final.,odb def spef) $(HANDOFF_TOP_GDS) \
  $(call handoff_signoff_spefs,top) $(HANDOFF_CHAN)/drumfish_chan.lef $(HANDOFF_CHAN_LIBS) $(HANDOFF_SDC_top_func) \
  $(HANDOFF_SDC_top_shift) $(wildcard views/slice_*.lef views/slice_*.lib) $(HANDOFF_SCRIPTS)
STAGE_SETTINGS_$(HANDOFF_SET)-top = $(CHAN_LAYPNR_VERSION) $(OPENROAD_VERSION) $(HANDOFF_TOP_SIGNOFF)
$(STAMPS)/$(HANDOFF_SET)-top.sum: | $(HANDOFF_FINAL_top)/final.def $(HANDOFF_TOP_GDS) $(HANDOFF_CHAN)/drumfish_chan.lef \
  $(HANDOFF_CHAN_LIBS) $(HANDOFF)/signoff_top.pass

STAGE_INPUTS_handoff-manifest = scripts/handoff_manifest.py

HANDOFF_CHAN_STAMP := $(STAMPS)/$(HANDOFF_SET)-chan.sum
HANDOFF_TOP_STAMP  := $(STAMPS)/$(HANDOFF_SET)-top.sum

# the top's views from its final database; $(1) view, $(2) further libraries, $(3) SPEF
handoff_top_view = mkdir -p $(@D) $(HANDOFF_LOGS) && TECH_TCL=$(TECH_DIR)/tech.tcl HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_FINAL_top)/final.odb \
  HANDOFF_SPEF=$(3) HANDOFF_SDC=$(HANDOFF_SDC_top_func) HANDOFF_LIBS='$(2)' HANDOFF_FILE=$@ \
  $(LAYPNR) -exit -no_init flow/handoff.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }; \
  tail -1 $(HANDOFF_LOGS)/$(@F).log

# the partition's timing view of one corner and its clock arrivals, on the SPEF of the set
# They are written as the build views are (flow/views.tcl), one corner a session and from
# the functional constraints without the driving cells; $(1) slow, typical or fast.
handoff_chan_view = mkdir -p $(@D) $(HANDOFF_LOGS) && TECH_TCL=$(TECH_DIR)/tech.tcl VIEW=$(1) \
  VIEW_DB=$(HANDOFF_FINAL_chan)/final.odb VIEW_SPEF=$(call handoff_spef,chan,$(1)) VIEW_SDC=$(HANDOFF_SDC_chan_func) \
  VIEW_FILE=$(HANDOFF_CHAN)/drumfish_chan_$(1).lib $(LAYPNR) -exit -no_init flow/views.tcl \
  > $(HANDOFF_LOGS)/drumfish_chan_$(1).lib.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/drumfish_chan_$(1).lib.log; exit 1; }; \
  tail -1 $(HANDOFF_LOGS)/drumfish_chan_$(1).lib.log

# constraints of a level in one mode at one corner, read in openroad as the sign-off command
# reads them; $(1) chan or top, $(2) mode, $(3) corner, $(4) further LEF views, $(5) further
# libraries
handoff_sdc = mkdir -p $(@D) $(HANDOFF_LOGS) && TECH_TCL=$(TECH_DIR)/tech.tcl HANDOFF_VIEW=sdc HANDOFF_MODE=$(2) \
  HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(HANDOFF)/drumfish_$(1)/drumfish_$(1).v \
  HANDOFF_SPEF=$(HANDOFF)/drumfish_$(1)/drumfish_$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) \
  HANDOFF_LEFS='$(4)' HANDOFF_LIBS='$(5)' HANDOFF_FILE=$@ \
  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/handoff.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }; tail -1 $(HANDOFF_LOGS)/$(@F).log

handoff_netlist = mkdir -p $(@D) $(HANDOFF_LOGS) && TECH_TCL=$(TECH_DIR)/tech.tcl HANDOFF_VIEW=netlist HANDOFF_DB=$(1) HANDOFF_FILE=$@ \
  $(LAYPNR) -exit -no_init flow/handoff.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }; \
  tail -1 $(HANDOFF_LOGS)/$(@F).log

# copies
handoff_copy = mkdir -p $(@D) && cp $(1) $@

$(HANDOFF_CHAN)/drumfish_chan.gds: $(HANDOFF_CHAN_STAMP)
	$(call handoff_copy,$(HANDOFF_FINAL_chan)/final.gds)

$(HANDOFF_CHAN)/drumfish_chan.lef: $(HANDOFF_CHAN_STAMP)
	$(call handoff_copy,$(HANDOFF_CHAN_VIEWS)/drumfish_chan.lef)

$(filter %.spef,$(HANDOFF_CHAN_FILES)): $(HANDOFF_CHAN)/drumfish_chan_%.spef: $(HANDOFF_CHAN_STAMP)
	$(call handoff_copy,$(call handoff_spef,chan,$*))

$(HANDOFF_TOP)/drumfish_top.gds: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(HANDOFF_TOP_GDS))

$(filter %.spef,$(HANDOFF_TOP_FILES)): $(HANDOFF_TOP)/drumfish_top_%.spef: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(call handoff_spef,top,$*))

$(filter $(HANDOFF_TOP)/slice_%,$(HANDOFF_TOP_FILES)): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,views/$*)

# netlists and timing views, each in a session of its own
$(HANDOFF_CHAN)/drumfish_chan.v: $(HANDOFF_CHAN_STAMP)
	$(call handoff_netlist,$(HANDOFF_FINAL_chan)/final.odb)

$(HANDOFF_CHAN)/drumfish_chan_%.lib $(HANDOFF_CHAN)/drumfish_chan_%.clocks: $(HANDOFF_CHAN_STAMP)
	$(call handoff_chan_view,$*)

$(HANDOFF_TOP)/drumfish_top.v: $(HANDOFF_TOP_STAMP)
	$(call handoff_netlist,$(HANDOFF_FINAL_top)/final.odb)

$(HANDOFF_TOP)/drumfish_top.lef: $(HANDOFF_TOP_STAMP)
	$(call handoff_top_view,lef)

$(filter $(HANDOFF_TOP)/drumfish_top_%.lib,$(HANDOFF_TOP_FILES)): $(HANDOFF_TOP)/drumfish_top_%.lib: $(HANDOFF_TOP_STAMP) \
    | $(HANDOFF_TOP)/drumfish_top_%.spef
	$(call handoff_top_view,$*,$(HANDOFF_CHAN)/drumfish_chan_$*.lib,$(HANDOFF_TOP)/drumfish_top_$*.spef)

# constraints by mode and corner
$(HANDOFF_CHAN)/drumfish_chan_func_%.sdc: $(HANDOFF_CHAN_STAMP) | $(HANDOFF_CHAN)/drumfish_chan.v $(HANDOFF_CHAN)/drumfish_chan_%.spef
	$(call handoff_sdc,chan,func,$*)

$(HANDOFF_CHAN)/drumfish_chan_shift_%.sdc: $(HANDOFF_CHAN_STAMP) | $(HANDOFF_CHAN)/drumfish_chan.v $(HANDOFF_CHAN)/drumfish_chan_%.spef
	$(call handoff_sdc,chan,shift,$*)

$(HANDOFF_TOP)/drumfish_top_func_%.sdc: $(HANDOFF_TOP_STAMP) | $(HANDOFF_TOP)/drumfish_top.v $(HANDOFF_TOP)/drumfish_top_%.spef
	$(call handoff_sdc,top,func,$*,$(HANDOFF_CHAN)/drumfish_chan.lef,$(HANDOFF_CHAN)/drumfish_chan_$*.lib)

$(HANDOFF_TOP)/drumfish_top_shift_%.sdc: $(HANDOFF_TOP_STAMP) | $(HANDOFF_TOP)/drumfish_top.v $(HANDOFF_TOP)/drumfish_top_%.spef
	$(call handoff_sdc,top,shift,$*,$(HANDOFF_CHAN)/drumfish_chan.lef,$(HANDOFF_CHAN)/drumfish_chan_$*.lib)

# manifests: the source of every file and what the set rests on
handoff_manifest_sdc = $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_SDC_$(1)_$(mode)))

$(HANDOFF_CHAN)/manifest.txt: $(HANDOFF_CHAN_STAMP) $(STAMPS)/handoff-manifest.sum | $(HANDOFF_CHAN_FILES)
	$(PYTHON) scripts/handoff_manifest.py --level drumfish_chan --folder $(@D) --build $(BUILD) --logs $(HANDOFF_LOGS) \
	  --final $(HANDOFF_FINAL_chan) --views $(HANDOFF_CHAN_VIEWS) --top-views $(CHAN_VIEWS) $(call handoff_manifest_sdc,chan) \
	  $(if $(HANDOFF_CHAN_SIGNOFF),--signoff-run $(HANDOFF_CHAN_SIGNOFF)) $(HANDOFF_CHAN_FILES)

$(HANDOFF_TOP)/manifest.txt: $(HANDOFF_TOP_STAMP) $(STAMPS)/handoff-manifest.sum | $(HANDOFF_TOP_FILES)
	$(PYTHON) scripts/handoff_manifest.py --level drumfish_top --folder $(@D) --build $(BUILD) --logs $(HANDOFF_LOGS) \
	  --gds $(HANDOFF_TOP_GDS) --final $(HANDOFF_FINAL_top) $(call handoff_manifest_sdc,top) \
	  $(if $(HANDOFF_TOP_SIGNOFF),--signoff-run $(HANDOFF_TOP_SIGNOFF)) $(HANDOFF_TOP_FILES)
