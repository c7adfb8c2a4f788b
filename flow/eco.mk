# FUNCTIONAL ECO: FREEZE
# Release 1.1's sources stay as they are. The change's RTL, model and testbench are a patch that is applied
# to a copy, whose cases are then written by the patched model.
ECO_PATCH := eco/freeze.patch
ECO_SOURCE := $(BUILD)/eco/freeze
ECO_COPIED := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb $(ECO_SOURCE)/
	cp tests/*.py $(ECO_SOURCE)/tests/
	cd $(ECO_SOURCE) && patch -p1 -s --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	cd $(ECO_SOURCE) && $(PYTHON) model/cases.py > cases.log
	touch $@
