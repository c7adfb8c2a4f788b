# CHANGES AFTER SIGN-OFF
# Each change keeps the signed-off sources as they are. Its RTL, model and testbench changes are patches that
# are applied, in order, to a copy whose cases the patched model then writes. The top is laid out from the copy
# that holds every change: FREEZE (Release 1.2), ERRDROP (Release 1.4), the error numbering at D = 4
# (Release 1.6) and the expiry of late error blocks (Release 1.7).
ECO_VARIANTS := numbering
ECO_PATCHES_numbering := eco/freeze.patch eco/errdrop.patch eco/numbering.patch eco/late_completion.patch
ECO_COPIED := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py)

eco_source = $(BUILD)/eco/$(1)
eco_synth = $(BUILD)/eco/$(1)_synth
eco_design = designs/gadolinite_$(1).json
eco_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(call eco_design,$(1)))

# The copy that the top is laid out from, for the checks.
ECO_SOURCE = $(call eco_source,$(TOP_SOURCE))
ECO_SYNTH = $(call eco_synth,$(TOP_SOURCE))
eco_design_files = $(call eco_files,$(TOP_SOURCE))

.PHONY: eco-source eco-synth
eco-source: $(foreach variant,$(ECO_VARIANTS),$(call eco_source,$(variant))/patched)
eco-synth: $(foreach variant,$(ECO_VARIANTS),$(call eco_synth,$(variant))/gadolinite.v)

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

# The patched RTL is synthesized as the base top is, and the top's layout starts from this netlist.
$(call eco_synth,$(1))/gadolinite.v: $(call eco_source,$(1))/patched \
    $(call content,$(call eco_design,$(1)) constraints/gadolinite_func.sdc $(SYNTHESIS_SCRIPT) tools/synthesis.mk) \
    $(call block_libs,gadolinite)
	@echo "synthesis of the $(1) top, log in $(call eco_synth,$(1))/synthesis.log"
	@$$(call synthesize_sources,gadolinite,$(call eco_synth,$(1)),$$(call eco_files,$(1)))
endef
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_rules,$(variant))))

clean::
	rm -rf $(BUILD)/eco
