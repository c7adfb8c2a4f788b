BUILD ?= build
PYTHON ?= python3
SBY ?= sby
FORMAL_JOBS ?= 4

# MUTANT PROOFS
# Each proof folder under tests/formal holds a miter, its SymbiYosys file and the script that writes the
# mutated copies of the RTL. The proofs read those copies from build/formal, so BUILD must stay at its default.
# A task marked sanity must fail, which shows that its miter can see a difference.
FORMAL_PROOFS := word_pipeline coefficient_bank slice error_buffer gradient

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	rm -rf $(BUILD)/formal/$*
	$(PYTHON) tests/formal/$*/mutate.py $(BUILD)/formal/$*
	cd tests/formal/$* && $(SBY) -j $(FORMAL_JOBS) -f --prefix $(abspath $(BUILD))/formal/$*/run $*.sby
