LEVELS := gadolinite_slice gadolinite_gradient gadolinite
BLOCKS_gadolinite := gadolinite_slice gadolinite_gradient
KEEP_gadolinite_slice := complex_multiplier
BUILD := build
PYTHON := python3
SIGNOFF := signoff
.DEFAULT_GOAL := synth

# Each level's RTL is the file list of its design description.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
netlist = $(BUILD)/$(1)/synth/$(1).v
block_view = $(BUILD)/$(1)/views/$(1)_slow.lib

# THE TOP UNDER SIGN-OFF
# The RTL stays as it froze, and later changes are patches applied to a copy (flow/eco.mk). The top is laid
# out from the copy TOP_SOURCE, which holds every change, and signed off under its own configuration. The
# checks read the top's layout variant TOP_VARIANT and its sign-off run TOP_SIGNOFF.
TOP_SOURCE := numbering
TOP_VARIANT ?= base
TOP_SIGNOFF ?= gadolinite_$(TOP_SOURCE)
LAYOUT_NETLIST_gadolinite := $(BUILD)/eco/$(TOP_SOURCE)_synth/gadolinite.v

# CONTENT STAMPS
# Rules depend on a stamp of each committed file instead of the file, because a checkout gives every file a
# new date. The stamp holds the file's hash and is rewritten only when the hash changes. Its recipe is marked
# recursive, so that make -n runs it too and lists only what a real run would redo.
CONTENT := $(BUILD)/content
content = $(patsubst %,$(CONTENT)/%.sha256,$(patsubst $(CURDIR)/%,%,$(1)))

$(CONTENT)/%.sha256: %
	+@mkdir -p $(@D) && sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/synthesis.mk
-include flow/layout.mk
-include flow/eco.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/formal.mk

.PHONY: synth cells equiv bench early validate clean
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# LEVELS
define level_rules
synth-$(1): $(call netlist,$(1))

$(call netlist,$(1)): $(call content,designs/$(1).json $(call design_files,$(1)) constraints/$(1)_func.sdc \
    $(SYNTHESIS_SCRIPT) tools/synthesis.mk) $(call block_libs,$(1))
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth/synthesis.log"
	@$$(call synthesize,$(1))

equiv-$(1): $(call netlist,$(1))
	@echo "equivalence of $(1) with its RTL"
	$$(call check_equivalence,$(1))

early-$(1): $(call netlist,$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $$(or $$(EARLY_INPUT_$(1)),$(call netlist,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ALL LEVELS
synth: $(addprefix synth-,$(LEVELS))
	$(PYTHON) scripts/cell_report.py $(foreach level,$(LEVELS),$(call netlist,$(level)))

cells:
	$(PYTHON) scripts/cell_report.py $(foreach level,$(LEVELS),$(call netlist,$(level)))

equiv: $(addprefix equiv-,$(LEVELS))

# A level is checked on its placed design where the layout names one (EARLY_INPUT_LEVEL), else on its netlist.
early: $(addprefix early-,$(LEVELS))

bench: eco-source
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --only design,bench --out $(BUILD)/bench

validate:
	for level in $(LEVELS); do $(SIGNOFF) validate signoff/$$level.toml || exit 1; done

clean::
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth)

# CONTINUOUS INTEGRATION
# Model and cases, the output comparison with Release 1.4's RTL, the four-state reset check, the sign-off
# command's lock, design, bench, coverage and mutant checks at every level and on the patched copy that the top
# is laid out from, the slice's flow through global placement with its equivalence, floorplan, scan shift and
# Vt checks, and early sign-off at every level.
CI_LEVELS := gadolinite gadolinite_slice gadolinite_gradient $(TOP_SIGNOFF)
# The sign-off command's function checks run on a fixed number of cores. On all 15 cores the command twice
# failed to start a bench script of the top's mutant check ("Text file busy"), which points to a race inside
# it between writing one script and starting another. Fewer cores leave fewer starts in flight; six runs in a
# row passed on eight, about 30 s slower, which does not rule the race out.
CI_SIGNOFF_CORES := 8

.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout early

ci-function:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) model/cases.py --check
	$(MAKE) eco-source
	$(foreach variant,$(ECO_VARIANTS),cd $(call eco_source,$(variant)) && $(PYTHON) -m pytest -q tests && cd $(CURDIR) &&) true
	$(MAKE) compare-outputs
	$(MAKE) four-state
	$(MAKE) four-state FOUR_STATE_RTL='$(call design_files,gadolinite)'
	for level in $(CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/ci/$$level || exit 1; \
	done

ci-layout:
	$(MAKE) place-gadolinite_slice
	$(MAKE) equiv-placed-gadolinite_slice timing-gadolinite_slice check-floorplan-gadolinite_slice
	$(MAKE) scan-gadolinite_slice vt-gadolinite_slice CHECK_STAGE=placed

# FULL BUILD AND SIGN-OFF
# The partitions are finished first, their views are then written from the routed layouts, and the top is built
# on them. Each step is a make call of its own, because the views' stage is chosen when make reads the rules.
.PHONY: layout signoff
layout:
	$(MAKE) synth-gadolinite_slice synth-gadolinite_gradient
	$(MAKE) final-gadolinite_slice final-gadolinite_gradient
	$(MAKE) views-gadolinite_slice views-gadolinite_gradient
	$(MAKE) eco-source
	$(MAKE) eco-synth
	$(MAKE) final-gadolinite
	$(MAKE) picture-gadolinite_slice picture-gadolinite_gradient picture-gadolinite

# Every level's sign-off and every own check runs, and the target fails at the end if any of them failed.
SIGNOFF_CHECKS := four-state four-state-final flat-cells $(foreach level,$(LEVELS),scan-$(level) vt-$(level) check-floorplan-$(level)) \
  flat-timing clock-report bus-plan bump-sources-check handoff boundary-timing top-model

# SIGNOFF_FLAGS passes options to every sign-off run, such as --release or --record.
SIGNOFF_FLAGS ?=

signoff: layout
	failed=""; \
	for level in gadolinite_slice gadolinite_gradient $(TOP_SIGNOFF); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
