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

# A check runs on the netlist that the layout writes for its equivalence proof. PLACED_NETLIST_LEVEL names
# another one.
placed_netlist = $(or $(PLACED_NETLIST_$(1)),$(abspath $(BUILD))/$(1)/equiv_placed/$(1)_placed.v)
placed_def = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base/3_place.def
scan_work = $(abspath $(BUILD))/$(1)/scan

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
MACRO_MODELS := $(abspath sim/models/ICGx1_ASAP7_75t_L.sv sim/models/fakeram_256x64.sv sim/models/fakeram_256x128.sv)
CHECK_LEFS := $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_KIT)/lef/fakeram_256x128.lef

$(CELL_MODELS): $(CELL_MODEL_LIBS)
	mkdir -p $(@D)
	@echo "cell models from $(words $^) Liberty files"
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# SCAN SHIFT AND SLVT SHARE
# The chain table comes from the placed DEF, the layout's own stitching, and the shift runs on the placed
# netlist, so a connection lost between the two shows as a failure. The top runs with its partitions'
# placed netlists.
define check_level
.PHONY: scan-$(1) vt-$(1)
scan-$(1): $(call placed_netlist,$(1)) $(call placed_def,$(1)) \
    $(foreach block,$(CHECK_BLOCKS_$(1)),$(call placed_netlist,$(block)) $(call placed_def,$(block))) \
    $(CELL_MODELS) scripts/scan_chains.py tests/scan_shift_tb.sv
	mkdir -p $(call scan_work,$(1))
	$(PYTHON) scripts/scan_chains.py --def $(call placed_def,$(1)) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(foreach block,$(CHECK_BLOCKS_$(1)),--block $(block)=$(call placed_def,$(block))) \
	  --header $(call scan_work,$(1))/scan_chains.svh
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(foreach level,$(CHECK_BLOCKS_$(1)) $(1),$(call placed_netlist,$(level))) \
	  $(abspath tests/scan_shift_tb.sv) > $(call scan_work,$(1))/files.f
	$(call simulate,$(call scan_work,$(1))/files.f,scan_shift_tb,$(call scan_work,$(1)),SCAN_TOP=$(1),$(call scan_work,$(1))/scan.log)
	grep -q '^SCAN PASS' $(call scan_work,$(1))/scan.log
	@echo "scan shift of $(1) passed, log in $(call scan_work,$(1))/scan.log"

vt-$(1): $(call placed_netlist,$(1)) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(call placed_netlist,$(1)) --top $(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# FOUR-STATE RESET
# FOUR_STATE_RTL can name a changed copy of the top's RTL.
FOUR_STATE_RTL ?= $(call design_files,gadolinite)
FOUR_STATE_WORK := $(abspath $(BUILD))/gadolinite/four_state

.PHONY: four-state
four-state: $(FOUR_STATE_RTL) $(MACRO_MODELS) tests/four_state_tb.sv
	mkdir -p $(FOUR_STATE_WORK)
	printf '%s\n' $(abspath $(FOUR_STATE_RTL) $(MACRO_MODELS) tests/four_state_tb.sv) > $(FOUR_STATE_WORK)/files.f
	$(call simulate,$(FOUR_STATE_WORK)/files.f,four_state_tb,,,$(FOUR_STATE_WORK)/four_state.log)
	grep -E 'unknown control outputs' $(FOUR_STATE_WORK)/four_state.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_WORK)/four_state.log

clean::
	rm -rf $(dir $(CELL_MODELS)) $(FOUR_STATE_WORK) $(foreach level,$(CHECK_LEVELS),$(call scan_work,$(level)))

# FLAT TIMING AND CLOCK TREE
# Every level is read from its newest layout, which is the sign-off netlist and parasitics where they are not
# older than the flow's final database, else the flow's DEF, extracted when routed and estimated from placement
# when not. The levels' parasitics are joined into one SPEF before timing. FLAT_BUILD names another build.
FLAT_BUILD ?= $(BUILD)
FLAT_WORK := $(abspath $(BUILD))/flat
FLAT_SCRIPTS := scripts/flat_views.py scripts/flat_extract.tcl scripts/flat_load.tcl

.PHONY: flat-timing clock-report bus-plan
flat-timing: scripts/flat_timing.py scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/flat_timing.py --build $(FLAT_BUILD) --work $(FLAT_WORK)/timing

clock-report: scripts/clock_report.py scripts/clock_report.tcl $(FLAT_SCRIPTS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/clock_report.py --build $(FLAT_BUILD) --work $(FLAT_WORK)/clock

# BUS PLAN
# BUS_PLAN_DEF names another layout of the top. BUS_PLAN_OPTIONS=--placed accepts a top without routing and
# leaves the wire layers out.
bus-plan: scripts/bus_plan.py
	$(PYTHON) scripts/bus_plan.py --build $(FLAT_BUILD) --kit $(CHECK_KIT) $(if $(BUS_PLAN_DEF),--def $(BUS_PLAN_DEF)) \
	  $(BUS_PLAN_OPTIONS)

clean::
	rm -rf $(FLAT_WORK)
