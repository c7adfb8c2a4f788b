# CHANGES AFTER SIGN-OFF
# Each change keeps the signed-off sources as they are. Its RTL, model and testbench changes are patches that
# are applied, in order, to a copy whose cases the patched model then writes. FREEZE (Release 1.2) is a
# functional ECO on the routed base top, and ERRDROP (Release 1.4) a metal-only ECO on the FREEZE top.
ECO_VARIANTS := freeze errdrop
ECO_PATCHES_freeze := eco/freeze.patch
ECO_PATCHES_errdrop := eco/freeze.patch eco/errdrop.patch
ECO_START_freeze := base
ECO_START_errdrop := freeze
ECO_SCRIPTS_freeze := eco/freeze.tcl eco/queries.tcl
ECO_SCRIPTS_errdrop := eco/errdrop.tcl eco/queries.tcl eco/held_route.tcl
ECO_COPIED := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py)

# The FREEZE copy keeps the folders that its sign-off configuration names.
eco_source = $(BUILD)/eco/$(if $(filter freeze,$(1)),freeze,$(1))
eco_synth = $(BUILD)/eco/$(if $(filter freeze,$(1)),synth,$(1)_synth)
eco_design = designs/gadolinite_$(1).json
eco_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(call eco_design,$(1)))

# The top variant under sign-off, for the checks.
ECO_SOURCE = $(call eco_source,$(TOP_VARIANT))
ECO_SYNTH = $(call eco_synth,$(TOP_VARIANT))
eco_design_files = $(call eco_files,$(TOP_VARIANT))

.PHONY: eco-source eco-synth eco-layout
eco-source: $(foreach variant,$(ECO_VARIANTS),$(call eco_source,$(variant))/patched)
eco-synth: $(foreach variant,$(ECO_VARIANTS),$(call eco_synth,$(variant))/gadolinite.v)

# ECO ON THE ROUTED TOP
# Each script edits the routed top of its start variant into a layout variant of its own, which the flow then
# finishes as it finishes any layout: final report, parasitics and GDS.
eco_results = $(call layout_work,gadolinite)/results/asap7/gadolinite/$(1)
eco_flow = $(call layout_flow,gadolinite) FLOW_VARIANT=$(1)
ECO_ROUTING_LAYERS := M2-M4

eco-layout: $(foreach variant,$(ECO_VARIANTS),$(call eco_results,$(variant))/6_final.def \
  $(call eco_results,$(variant))/6_final.gds)

define eco_rules
$(call eco_source,$(1))/patched: $(call content,$(ECO_PATCHES_$(1)) $(ECO_COPIED))
	rm -rf $(call eco_source,$(1))
	mkdir -p $(call eco_source,$(1))/tests
	cp -r rtl model tb $(call eco_source,$(1))/
	cp tests/*.py $(call eco_source,$(1))/tests/
	for patch in $(abspath $(ECO_PATCHES_$(1))); do \
	  (cd $(call eco_source,$(1)) && patch -p1 -s --no-backup-if-mismatch < $$$$patch) || exit 1; \
	done
	cd $(call eco_source,$(1)) && $(PYTHON) model/cases.py > cases.log
	touch $$@

$(addprefix $(call eco_source,$(1))/,$(ECO_COPIED)): $(call eco_source,$(1))/patched ;

# The patched RTL is synthesized as the top was, for the equivalence of the changed layout and for the
# register names that a change gives its new cells.
$(call eco_synth,$(1))/gadolinite.v: $(call eco_source,$(1))/patched \
    $(call content,$(call eco_design,$(1)) constraints/gadolinite_func.sdc $(SYNTHESIS_SCRIPT) tools/synthesis.mk) \
    $(call block_libs,gadolinite)
	@echo "synthesis of the $(1) top, log in $(call eco_synth,$(1))/synthesis.log"
	@$$(call synthesize_sources,gadolinite,$(call eco_synth,$(1)),$$(call eco_files,$(1)))

$(call eco_results,$(1))/6_1_fill.odb: $(call eco_results,$(ECO_START_$(1)))/6_final.odb \
    $(call eco_results,$(ECO_START_$(1)))/6_final.sdc $(call content,$(ECO_SCRIPTS_$(1)))
	mkdir -p $$(@D)
	cp $(call eco_results,$(ECO_START_$(1)))/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(call eco_results,$(ECO_START_$(1)))/6_final.sdc $$(@D)/6_final.sdc
	$$(call eco_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/eco/$(1).tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_VARIANT=$(ECO_START_$(1)) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_REPORT=$(call layout_work,gadolinite)/reports/asap7/gadolinite/$(1)/eco.rpt run

$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/6_1_fill.odb $(call content,flow/common/final_rc.tcl)
	$$(call eco_flow,$(1)) do-6_report

$(call eco_results,$(1))/6_final.def $(call eco_results,$(1))/6_final.v $(call eco_results,$(1))/6_final.spef: \
  $(call eco_results,$(1))/6_final.odb ;

# The constraints come with the change's first step. Without this rule the ERRDROP step, which starts from the
# FREEZE top's, found no rule for them under make -j on a clean build (run R13).
$(call eco_results,$(1))/6_final.sdc: $(call eco_results,$(1))/6_1_fill.odb ; +@:

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.def $(gadolinite_BLOCK_GDS) \
    $(call content,scripts/gds_stamps.py)
	$$(call eco_flow,$(1)) do-gds
	$(PYTHON) scripts/gds_stamps.py $(call eco_results,$(1))/6_1_merged.gds $$@
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_rules,$(variant))))

clean::
	rm -rf $(BUILD)/eco
