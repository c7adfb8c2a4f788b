CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIMULATOR
include $(CHECK_ROOT)/tools/simulation.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON ?= python3
CHECK_LEVELS := gadolinite_slice gadolinite_gradient gadolinite
CHECK_BLOCKS_gadolinite := gadolinite_slice gadolinite_gradient
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

# LAYOUT UNDER CHECK
# The scan and Vt checks read the routed layout, or the placed one with CHECK_STAGE=placed, which is all that
# CI builds. A placed layout is made on demand, but a check never starts the routing flow and fails instead
# when the routed layout is missing. CHECK_NETLIST_LEVEL and CHECK_DEF_LEVEL name another netlist or DEF.
CHECK_STAGE ?= final
check_results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base
final_netlist = $(or $(CHECK_NETLIST_$(1)),$(call final_results,$(1))/6_final.v)
final_def = $(or $(CHECK_DEF_$(1)),$(call final_results,$(1))/6_final.def)
final_synth = $(if $(filter gadolinite,$(1)),$(abspath $(ECO_SYNTH)),$(abspath $(BUILD))/$(1)/synth)/$(1).v

ifeq ($(CHECK_STAGE),final)
check_netlist = $(call final_netlist,$(1))
check_def = $(call final_def,$(1))
else ifeq ($(CHECK_STAGE),placed)
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(abspath $(BUILD))/$(1)/equiv_placed/$(1)_placed.v)
check_def = $(or $(CHECK_DEF_$(1)),$(call check_results,$(1))/3_place.def)
CHECK_BUILDS_INPUTS := yes
else
$(error CHECK_STAGE is final or placed, not $(CHECK_STAGE))
endif

scan_work = $(abspath $(BUILD))/$(1)/scan/$(CHECK_STAGE)

# $(call require,FILES) stops a recipe on a missing or empty input.
require = for file in $(1); do test -s $$file || { echo "error: $$file is missing or empty"; exit 1; }; done

# CELL MODELS
# The kit has Verilog models for RVT alone, so every flavour is modelled from its Liberty functions at run
# time. The reader skips the clock gates, whose function is a state table, and the project's own clock-gate
# model stands in.
CELL_MODELS := $(abspath $(BUILD))/cell_models/cell_models.v
CELL_MODEL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_MODELS := $(abspath $(wildcard sim/models/ICGx*_ASAP7_75t_L.sv) sim/models/fakeram_256x64.sv sim/models/fakeram_256x128.sv)
CHECK_MACRO_LEFS := $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_KIT)/lef/fakeram_256x128.lef
CHECK_LEFS := $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_MACRO_LEFS)

$(CELL_MODELS): $(CELL_MODEL_LIBS)
	mkdir -p $(@D)
	@echo "cell models from $(words $^) Liberty files"
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# SCAN SHIFT AND SLVT SHARE
# The chain table comes from the DEF, the layout's own stitching, and the shift runs on the netlist of the same
# stage, so a connection lost between the two shows as a failure. The top runs with its partitions' netlists.
define check_level
$(1)_CHECK_LEVELS := $(CHECK_BLOCKS_$(1)) $(1)
$(1)_CHECK_FILES = $$(foreach level,$$($(1)_CHECK_LEVELS),$$(call check_netlist,$$(level)) $$(call check_def,$$(level)))

.PHONY: scan-$(1) vt-$(1)
scan-$(1): $$(if $(CHECK_BUILDS_INPUTS),$$($(1)_CHECK_FILES)) $(CELL_MODELS) scripts/scan_chains.py \
    tests/scan_shift_tb.sv
	@$$(call require,$$($(1)_CHECK_FILES))
	mkdir -p $(call scan_work,$(1))
	$(PYTHON) scripts/scan_chains.py --def $$(call check_def,$(1)) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $$(foreach block,$(CHECK_BLOCKS_$(1)),--block $$(block)=$$(call check_def,$$(block))) \
	  --header $(call scan_work,$(1))/scan_chains.svh
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $$(foreach level,$$($(1)_CHECK_LEVELS),$$(call check_netlist,$$(level))) \
	  $(abspath tests/scan_shift_tb.sv) > $(call scan_work,$(1))/files.f
	$$(call simulate,$(call scan_work,$(1))/files.f,scan_shift_tb,$(call scan_work,$(1)),SCAN_TOP=$(1),$(call scan_work,$(1))/scan.log)
	grep -q '^SCAN PASS' $(call scan_work,$(1))/scan.log
	@echo "scan shift of the $(CHECK_STAGE) $(1) passed, log in $(call scan_work,$(1))/scan.log"

vt-$(1): $$(if $(CHECK_BUILDS_INPUTS),$$(call check_netlist,$(1))) scripts/vt_share.py
	@$$(call require,$$(call check_netlist,$(1)))
	$(PYTHON) scripts/vt_share.py $$(call check_netlist,$(1)) --top $(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# FOUR-STATE RESET
# four-state runs the RTL of the copy that the top is laid out from, and FOUR_STATE_RTL can name other
# sources, such as the frozen RTL. four-state-final runs the top's routed netlist with its partitions' routed
# netlists, whose ports must be exactly those that the bench connects.
FOUR_STATE_RTL ?= $(eco_design_files)
FOUR_STATE_WORK := $(abspath $(BUILD))/gadolinite/four_state
FOUR_STATE_FINAL_WORK := $(abspath $(BUILD))/gadolinite/four_state_final
FOUR_STATE_NETLISTS = $(foreach level,$(CHECK_BLOCKS_gadolinite) gadolinite,$(call final_netlist,$(level)))

.PHONY: four-state four-state-final
four-state: $(FOUR_STATE_RTL) $(MACRO_MODELS) tests/four_state_tb.sv
	mkdir -p $(FOUR_STATE_WORK)
	printf '%s\n' $(abspath $(FOUR_STATE_RTL) $(MACRO_MODELS) tests/four_state_tb.sv) > $(FOUR_STATE_WORK)/files.f
	$(call simulate,$(FOUR_STATE_WORK)/files.f,four_state_tb,,,$(FOUR_STATE_WORK)/four_state.log)
	grep -E 'unknown control outputs' $(FOUR_STATE_WORK)/four_state.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_WORK)/four_state.log

four-state-final: $(CELL_MODELS) $(MACRO_MODELS) tests/four_state_tb.sv
	@$(call require,$(FOUR_STATE_NETLISTS))
	mkdir -p $(FOUR_STATE_FINAL_WORK)
	sed -n '/^module gadolinite *(/,/;/p' $(call final_netlist,gadolinite) | tr -d ' \n' \
	  | sed -e 's/^modulegadolinite(//' -e 's/);$$//' | tr ',' '\n' | sort > $(FOUR_STATE_FINAL_WORK)/netlist_ports
	sed -n 's/^ *\.\([a-z_]*\)(.*/\1/p' tests/four_state_tb.sv | sort > $(FOUR_STATE_FINAL_WORK)/bench_ports
	test -s $(FOUR_STATE_FINAL_WORK)/netlist_ports
	diff $(FOUR_STATE_FINAL_WORK)/netlist_ports $(FOUR_STATE_FINAL_WORK)/bench_ports \
	  || { echo "error: ports of the netlist (<) and of the bench (>) differ"; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_NETLISTS) $(abspath tests/four_state_tb.sv) \
	  > $(FOUR_STATE_FINAL_WORK)/files.f
	$(call simulate,$(FOUR_STATE_FINAL_WORK)/files.f,four_state_tb,,SCAN_STITCHED,$(FOUR_STATE_FINAL_WORK)/four_state.log)
	grep -E 'unknown control outputs' $(FOUR_STATE_FINAL_WORK)/four_state.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_FINAL_WORK)/four_state.log

# OUTPUT STREAMS AGAINST A RELEASE
# Every case of the top and of its patched copy runs on the RTL of COMPARE_RELEASE and on the working tree's,
# each with the same patches, and every output port must match in every cycle after the first reset. COMPARE_ALTER names a
# patch for the working tree's copy alone, such as tests/response_bit.patch, which must make the comparison fail.
COMPARE_RELEASE ?= f54af09
COMPARE_WORK := $(abspath $(BUILD))/compare
COMPARE_JOBS ?= 2

.PHONY: compare-outputs
compare-outputs: scripts/compare_outputs.py tests/output_stream.sv
	$(PYTHON) scripts/compare_outputs.py --release $(COMPARE_RELEASE) --work $(COMPARE_WORK) --jobs $(COMPARE_JOBS) \
	  --simulate '$(SIMULATE_CASE)' $(foreach variant,$(ECO_VARIANTS),--eco '$(variant)=$(ECO_PATCHES_$(variant))') \
	  $(if $(COMPARE_ALTER),--alter $(COMPARE_ALTER))

# FLAT CELL COUNT
.PHONY: flat-cells
flat-cells: scripts/flat_cells.py scripts/scan_chains.py scripts/cell_report.py
	$(PYTHON) scripts/flat_cells.py --top gadolinite $(foreach level,$(CHECK_LEVELS),--def $(level)=$(call final_def,$(level)) \
	  --synth $(level)=$(call final_synth,$(level))) $(addprefix --macro-lef ,$(CHECK_MACRO_LEFS))

clean::
	rm -rf $(dir $(CELL_MODELS)) $(FOUR_STATE_WORK) $(FOUR_STATE_FINAL_WORK) $(COMPARE_WORK) \
	  $(foreach level,$(CHECK_LEVELS),$(abspath $(BUILD))/$(level)/scan)

# FLAT TIMING AND CLOCK TREE
# Every level is read from its newest layout, which is the sign-off netlist and parasitics where they are not
# older than the flow's final database, else the flow's DEF, extracted when routed and estimated from placement
# when not. The levels' parasitics are joined into one SPEF before timing. FLAT_BUILD names another build.
FLAT_BUILD ?= $(BUILD)
FLAT_WORK := $(abspath $(BUILD))/flat
FLAT_SCRIPTS := scripts/flat_views.py scripts/flat_extract.tcl scripts/flat_load.tcl

.PHONY: flat-timing clock-report bus-plan
flat-timing: scripts/flat_timing.py scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --work $(FLAT_WORK)/timing \
	  --top-variant $(TOP_VARIANT) --top-signoff $(TOP_SIGNOFF)

clock-report: scripts/clock_report.py scripts/clock_report.tcl $(FLAT_SCRIPTS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/clock_report.py --build $(FLAT_BUILD) --work $(FLAT_WORK)/clock \
	  --top-variant $(TOP_VARIANT) --top-signoff $(TOP_SIGNOFF)

# BUS PLAN
# BUS_PLAN_DEF names another layout of the top. BUS_PLAN_OPTIONS=--placed accepts a top without routing and
# leaves the wire layers out. A passing check writes each bus's stations, pin groups and wire lengths to
# bus_plan.tsv, and a failing one removes it.
BUS_PLAN_TABLE := $(FLAT_WORK)/bus_plan.tsv

bus-plan: scripts/bus_plan.py
	$(PYTHON) scripts/bus_plan.py --build $(FLAT_BUILD) --kit $(CHECK_KIT) $(if $(BUS_PLAN_DEF),--def $(BUS_PLAN_DEF)) \
	  --top-variant $(TOP_VARIANT) \
	  --tsv $(BUS_PLAN_TABLE) $(BUS_PLAN_OPTIONS)

# PLAN TABLES
# The plan's tables of port budgets and buses, from the partitions' constraints and from the reports of make
# bus-plan and make boundary-timing, which are not rebuilt here. PLAN_RUN names the run of the layouts in build/.
PLAN_BOUNDARY ?= $(abspath $(BUILD))/handoff/work/boundary/boundary.rpt

.PHONY: plan-tables
plan-tables: scripts/plan_tables.py
	@test -n "$(PLAN_RUN)" || { echo "error: name the run of the layouts in build/, as in PLAN_RUN=P8"; exit 1; }
	$(PYTHON) scripts/plan_tables.py --run $(PLAN_RUN) --bus-plan $(BUS_PLAN_TABLE) --boundary $(PLAN_BOUNDARY) \
	  --constraints constraints

clean::
	rm -rf $(FLAT_WORK)

# SUPPLY FEED POINTS
# The top's sign-off reads the modeled bumps from signoff/gadolinite.bumps.toml. bump-sources writes it from
# the routed top, and bump-sources-check fails when the committed file no longer matches the straps.
BUMP_DEF ?= $(call final_results,gadolinite)/6_final.def

.PHONY: bump-sources bump-sources-check
bump-sources: scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --out signoff/gadolinite.bumps.toml

bump-sources-check: scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --out signoff/gadolinite.bumps.toml --check

# POWER BREAKDOWN
# A diagnosis of where each level's power goes, on the workload run and on the partition_rotation run. Each is a
# power run of the sign-off command in a folder of its own, from a copy of the level's configuration with only
# the workload changed. The script reads back its power table, activity and parasitics, so the figures are
# sign-off's own. The top's power counts each partition with the power of that partition's last full sign-off.
POWER_WORK := $(abspath $(BUILD))/power
POWER_JOBS ?= gadolinite_slice:workload gadolinite_slice:partition_rotation gadolinite_gradient:workload \
  gadolinite_gradient:partition_rotation $(TOP_SIGNOFF):workload $(TOP_SIGNOFF):partition_rotation
POWER_LEFS := $(filter-out %tech_1x_201209.lef,$(LEFS)) \
  $(foreach block,$(CHECK_BLOCKS_gadolinite),$(abspath $(BUILD))/$(block)/views/$(block).lef)

.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py
	mkdir -p $(POWER_WORK)
	for job in $(POWER_JOBS); do \
	  level=$${job%%:*}; run=$${job#*:}; \
	  sed 's/^workload = "test=workload/workload = "test='$$run'/' signoff/$$level.toml > $(POWER_WORK)/$$level.toml; \
	  grep -q '^workload = "test='$$run'[,"]' $(POWER_WORK)/$$level.toml || { echo "error: no workload in signoff/$$level.toml"; exit 1; }; \
	  $(SIGNOFF) run $(POWER_WORK)/$$level.toml --only power --out $(POWER_WORK)/$$level/$$run || exit 1; \
	  $(PYTHON) scripts/power_breakdown.py --config signoff/$$level.toml --run $(POWER_WORK)/$$level/$$run \
	    $(addprefix --lef ,$(POWER_LEFS)) --title "$$level, $$run" --out $(POWER_WORK)/$$level-$$run.txt || exit 1; \
	done
