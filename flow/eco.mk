# FUNCTIONAL ECO: FREEZE
# Release 1.1's sources stay as they are. The change's RTL, model and testbench are a patch that is applied
# to a copy, whose cases are then written by the patched model.
ECO_PATCH := eco/freeze.patch
ECO_SOURCE := $(BUILD)/eco/freeze
ECO_COPIED := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)): $(ECO_SOURCE)/patched ;

$(ECO_SOURCE)/patched: $(call content,$(ECO_PATCH) $(ECO_COPIED))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb $(ECO_SOURCE)/
	cp tests/*.py $(ECO_SOURCE)/tests/
	cd $(ECO_SOURCE) && patch -p1 -s --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(ECO_SOURCE) && $(PYTHON) model/cases.py > cases.log
	touch $@

# RESYNTHESIS
# The patched RTL is synthesized as the top was, for the equivalence of the changed layout and for the
# register names that the ECO gives its new cells.
ECO_DESIGN := designs/gadolinite_freeze.json
ECO_SYNTH := $(BUILD)/eco/synth
eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/gadolinite.v

$(ECO_SYNTH)/gadolinite.v: $(ECO_SOURCE)/patched \
    $(call content,$(ECO_DESIGN) constraints/gadolinite_func.sdc $(SYNTHESIS_SCRIPT) tools/synthesis.mk) \
    $(call block_libs,gadolinite)
	@echo "synthesis of the patched top, log in $(ECO_SYNTH)/synthesis.log"
	@$(call synthesize_sources,gadolinite,$(ECO_SYNTH),$(eco_design_files))

# ECO ON THE ROUTED TOP
# The script edits the signed-off top's final database into a layout variant of its own, which the flow then
# finishes as it finishes any layout: final report, parasitics and GDS.
ECO_VARIANT := freeze
ECO_RESULTS := $(call layout_work,gadolinite)/results/asap7/gadolinite/$(ECO_VARIANT)
ECO_START := $(call layout_results,gadolinite)
eco_flow = $(call layout_flow,gadolinite) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(call content,eco/freeze.tcl)
	mkdir -p $(@D)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_flow) RUN_SCRIPT=$(LAYOUT_ROOT)/eco/freeze.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_START_VARIANT=base \
	  ECO_REPORT=$(call layout_work,gadolinite)/reports/asap7/gadolinite/$(ECO_VARIANT)/eco.rpt run

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call content,flow/common/final_rc.tcl)
	$(eco_flow) do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(gadolinite_BLOCK_GDS) $(call content,scripts/gds_stamps.py)
	$(eco_flow) do-gds
	$(PYTHON) scripts/gds_stamps.py $(ECO_RESULTS)/6_1_merged.gds $@

clean::
	rm -rf $(BUILD)/eco
