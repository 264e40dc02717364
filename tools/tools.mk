# tool commands
GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
VERILATOR := verilator
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(EQCHECK) --version; $(POPPY) --version)

# slow-corner libraries of the technology set-up, read when a recipe runs
tech_list = $$(sed -n 's/^TECH_$(1) := //p' $(TECH_DIR)/tech.mk)

# the technology set-up and constraints that a synthesis script reads, $(1) the constraints
synth_env = SYNTH_TECH_TCL=$(TECH_DIR)/tech.tcl SYNTH_SDC=$(1)

# the partition's ports, which the top's synthesis reads with the partition a black box
CHAN_PORTS_RTL = $(if $(GRADE),$(ECO_SRC)/rtl/chan/drumfish_chan.sv,rtl/chan/drumfish_chan.sv)

# partition synthesis
CHAN_SYNTH_DIR := $(BUILD)/chan/synth
STAGE_INPUTS_synth-chan = $(CHAN_SOURCES) $(CHAN_SDC) tools/synth_chan.tcl tools/synth_common.tcl \
    $(TECH_FILES) /opt/signoff/sdc.tcl
STAGE_SETTINGS_synth-chan = $(TOOL_VERSIONS)
$(STAMPS)/synth-chan.sum: | $(TECH_DIR)/tech.tcl

$(CHAN_SYNTH_NETLIST): $(STAMPS)/synth-chan.sum
	@mkdir -p $(CHAN_SYNTH_DIR)
	$(call synth_env,$(CHAN_SDC)) $(GATESYN) tools/synth_chan.tcl $(CHAN_SYNTH_DIR) $(CHAN_SOURCES) > $(CHAN_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(CHAN_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(CHAN_SYNTH_DIR)/synth.log
	@cat $(CHAN_SYNTH_DIR)/vt.rpt

# top synthesis: the partition is a black box until its slow-corner view is named by CHAN_SLOW_VIEW
TOP_SYNTH_DIR := $(BUILD)/top/synth
CHAN_SLOW_VIEW ?=
STAGE_INPUTS_synth-top = $(TOP_SOURCES) $(CHAN_PORTS_RTL) $(CHAN_SLOW_VIEW) $(TOP_SDC) \
    tools/synth_top.tcl tools/synth_common.tcl $(TECH_FILES) /opt/signoff/sdc.tcl
STAGE_SETTINGS_synth-top = $(TOOL_VERSIONS)
$(STAMPS)/synth-top.sum: | $(TECH_DIR)/tech.tcl

$(TOP_SYNTH_NETLIST): $(STAMPS)/synth-top.sum
	@mkdir -p $(TOP_SYNTH_DIR)
	$(call synth_env,$(TOP_SDC)) $(GATESYN) tools/synth_top.tcl $(TOP_SYNTH_DIR) $(or $(CHAN_SLOW_VIEW),none) $(TOP_SOURCES) $(CHAN_PORTS_RTL) \
	    > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(TOP_SYNTH_DIR)/synth.log
	@cat $(TOP_SYNTH_DIR)/vt.rpt

# partition equivalence: the flow's last netlist against the RTL, in functional mode with the scan outputs removed
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder on in/.
# A grade's routed netlist is proved directly: eqcheck settles it in seconds (run grade-equiv-1).
CHAN_LAST_NETLIST ?= $(if $(GRADE),$(CHAN_BUILD)/final/final.v,$(CHAN_SYNTH_NETLIST))
CHAN_EQ_DIR := $(BUILD)/chan/equiv
STAGE_INPUTS_equiv-chan = $(CHAN_LAST_NETLIST) $(CHAN_SOURCES) $(wildcard $(CHAN_SYNTH_DIR)/hints/*) \
    tools/eqcheck_chan.yaml tools/eqcheck_chan_x.txt tools/remove_port.tcl $(TECH_FILES)
STAGE_SETTINGS_equiv-chan = $(TOOL_VERSIONS)
$(STAMPS)/equiv-chan.sum: | $(CHAN_LAST_NETLIST) $(CHAN_SYNTH_NETLIST)

# reference, job and hints in $(1)
# The job lets any value pass where the reference holds x, so the x findings must stay those listed.
define chan_equiv_setup
rm -rf $(1)
mkdir -p $(1)/in
libs="$(call tech_list,SLOW_LIBS) $(call tech_list,SRAM_LIB)"; \
    $(GATESYN) ref --top drumfish_chan $$(printf -- '--lib %s ' $$libs) --remove-port scan_out \
    --findings $(1)/findings.txt -o $(1)/in/ref.v $(CHAN_SOURCES) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }; \
    sed "s#@LIBERTY_FILES@#$$(echo $$libs | sed 's/ /, /g')#" tools/eqcheck_chan.yaml > $(1)/job.yaml
grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/findings.txt | LC_ALL=C sort \
    | diff tools/eqcheck_chan_x.txt - || { echo "x findings of the reference changed"; exit 1; }
cp -r $(CHAN_SYNTH_DIR)/hints $(1)/in/hints
endef

# the job in $(1) on a copy of the netlist $(2) without scan_out; only exit 0 passes
define chan_equiv_run
tclsh tools/remove_port.tcl scan_out $(2) $(1)/in/net.v
cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
    || { grep -h "Verdict" run.log; exit 1; }
@grep -h "Verdict" $(1)/run.log
endef

$(CHAN_EQ_DIR)/pass: $(STAMPS)/equiv-chan.sum
	$(call chan_equiv_setup,$(CHAN_EQ_DIR))
	$(call chan_equiv_run,$(CHAN_EQ_DIR),$(CHAN_LAST_NETLIST))
	touch $@

# The check must find a difference in a copy of the last netlist with the gate before lane 0's
# read-valid flop given another function.
CHAN_EQ_BAD_DIR := $(BUILD)/chan/equiv_fails
CHAN_EQ_BAD_FLOP := g_lane[0].u_rd_fifo.rd_valid$$_SDFF_PP0_

equiv-chan-fails: | $(CHAN_LAST_NETLIST) $(CHAN_SYNTH_NETLIST)
	$(call chan_equiv_setup,$(CHAN_EQ_BAD_DIR))
	python3 tests/cases/equiv_bad_gate.py $(CHAN_LAST_NETLIST) '$(CHAN_EQ_BAD_FLOP)' $(CHAN_EQ_BAD_DIR)/bad.v
	tclsh tools/remove_port.tcl scan_out $(CHAN_EQ_BAD_DIR)/bad.v $(CHAN_EQ_BAD_DIR)/in/net.v
	cd "$$(realpath $(CHAN_EQ_BAD_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" run.log
.PHONY: equiv-chan-fails

# simulation: each bench's file list includes the RTL, and TEST names the run (+test=)
SEED ?= 1
TEST ?= workload
SIM_DIR := $(BUILD)/sim
CHAN_BENCH_TOP ?= drumfish_chan_tb
TOP_BENCH_TOP ?= drumfish_top_tb

define bench_recipes
sim-$(1):
	@mkdir -p $(SIM_DIR)/$(1)
	$(POPPY) sim -f tb/$(1)/files.f --top $(2) --seed $(SEED) +test=$(TEST) +seed=$(SEED)

sim-$(1)-verilator:
	@mkdir -p $(SIM_DIR)/$(1)/verilator
	$(VERILATOR) --binary --timing -j 4 -Mdir $(SIM_DIR)/$(1)/verilator -f tb/$(1)/files.f --top-module $(2) -o bench
	$(SIM_DIR)/$(1)/verilator/bench +verilator+seed+$(SEED) +test=$(TEST) +seed=$(SEED)
endef

# The kit's cell models are RVT only; a run-time copy holds them under the LVT and SLVT names,
# with each primitive once.
KIT_CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
define kit_cells
cat $(KIT_CELL_MODELS) | awk -v drop=$(1) '/^[ \t]*primitive[ \t]/ { name = $$2; sub(/\(.*/, "", name); \
    skip = drop || (name in seen); seen[name] = 1 } !skip { print } /^[ \t]*endprimitive/ { skip = 0 }' \
    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g'
endef
$(SIM_DIR)/cells/asap7_cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	{ $(call kit_cells,0,L); $(call kit_cells,1,SL); } > $@

$(eval $(call bench_recipes,chan,$(CHAN_BENCH_TOP)))
$(eval $(call bench_recipes,top,$(TOP_BENCH_TOP)))
.PHONY: sim-chan sim-chan-verilator sim-top sim-top-verilator
