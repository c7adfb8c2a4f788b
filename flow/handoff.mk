# HAND-OFF VIEWS
# Every view is written from the final layout of its level into build/handoff. The layout folders are only
# read, and the views follow a changed layout through the stamps below.
HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_KIT_slow := WC
HANDOFF_KIT_typical := TC
HANDOFF_KIT_fast := BC
HANDOFF_JOBS ?= 4
# The sign-off's own extractor, which the place-and-route tool's does not match.
HANDOFF_EXTRACT_EXE ?= $(shell command -v openroad)
HANDOFF_MACRO_LIBS := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
# The GDS check needs KLayout's Python module.
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

handoff_work = $(HANDOFF)/work/$(1)
handoff_stamp = $(HANDOFF)/work/$(1).layout
handoff_lef = $(HANDOFF)/lef/$(1).lef
handoff_netlist = $(HANDOFF)/netlist/$(1).v
handoff_lib = $(HANDOFF)/lib/$(1)_$(2).lib
handoff_spef = $(HANDOFF)/spef/$(1)_$(2).spef
handoff_sdc = $(HANDOFF)/sdc/$(1)_$(2).sdc
handoff_block_libs = $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call handoff_lib,$(block),$(2)))
handoff_model_netlists = $(foreach level,$(LAYOUT_BLOCKS_$(1)) $(1),$(call handoff_netlist,$(level)))
handoff_model_spef = $(if $(LAYOUT_BLOCKS_$(1)),$(HANDOFF)/work/flat.spef,$(call handoff_work,$(1))/$(1).spef)
handoff_model_inputs = $(call handoff_model_netlists,$(1)) $(call handoff_model_spef,$(1))
handoff_log = $(call handoff_work,$(1))/logs/asap7/$(1)/base/$(2).log
handoff_listing = sha256sum 6_final.odb 6_final.gds 6_final.spef

# Sessions run on one thread each, because up to four of them run side by side.
handoff_flow = $(call layout_flow,$(1)) NUM_CORES=1 WORK_HOME=$(call handoff_work,$(1)) \
  HANDOFF_LAYOUT=$(call final_results,$(1))

HANDOFF_FILES :=
HANDOFF_INSTANCES_gadolinite_slice := u_slice0 u_slice1 u_slice2 u_slice3
HANDOFF_INSTANCES_gadolinite_gradient := u_gradient

define handoff_level
# LAYOUT STAMP
# The stamp holds the hashes of the final database, GDS and parasitics, so that a layout rebuilt to the same
# bytes writes no view again. Its recipe is marked recursive, so that make -n lists only the views that a
# run would write. The flow writes the database, then the parasitics and last the GDS, so a GDS or SPEF older
# than the database means that the level is being rebuilt.
$(call handoff_stamp,$(1)): handoff-layout-files
	+mkdir -p $$(@D)
	+@cd $(call final_results,$(1)) && for file in 6_final.odb 6_final.spef 6_final.gds; do \
	  test -f $$$$file || { echo "no $$$$file of $(1): run make final-$(1) first"; exit 1; }; \
	  test ! 6_final.odb -nt $$$$file || { echo "$$$$file of $(1) is older than its 6_final.odb: wait for the layout"; \
	    exit 1; }; \
	done
	+cd $(call final_results,$(1)) && $(handoff_listing) > $$@.new
	+if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# ABSTRACT AND NETLIST
$(call handoff_lef,$(1)) $(call handoff_netlist,$(1)) &: $(call handoff_stamp,$(1)) \
    $(call content,flow/handoff/abstract.tcl scripts/handoff_check.py)
	mkdir -p $(HANDOFF)/lef $(HANDOFF)/netlist
	rm -f $(call handoff_lef,$(1)) $(call handoff_netlist,$(1))
	$$(call handoff_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  HANDOFF_LEF=$(call handoff_lef,$(1)).part HANDOFF_NETLIST=$(call handoff_netlist,$(1)).part run > /dev/null \
	  || { echo "abstract of $(1) failed, log in $(call handoff_log,$(1),abstract)"; exit 1; }
	$(PYTHON) scripts/handoff_check.py abstract --level $(1) --lef $(call handoff_lef,$(1)).part \
	  --netlist $(call handoff_netlist,$(1)).part --config flow/$(1)/config.mk
	mv $(call handoff_lef,$(1)).part $(call handoff_lef,$(1))
	mv $(call handoff_netlist,$(1)).part $(call handoff_netlist,$(1))

# PARASITICS
# The layout is extracted as the sign-off extracts it. The kit has one set of extraction rules, so every
# corner's file holds the same wires, and the run's date is taken out so that a rebuild gives the same bytes.
$(call handoff_work,$(1))/$(1).spef: $(call handoff_stamp,$(1)) $(call content,flow/handoff/extract.tcl)
	mkdir -p $$(@D)
	rm -f $$@
	$$(call handoff_flow,$(1)) OPENROAD_EXE=$(HANDOFF_EXTRACT_EXE) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/handoff/extract.tcl \
	  RUN_LOG_NAME_STEM=extract HANDOFF_SPEF=$$@.raw run > /dev/null \
	  || { echo "extraction of $(1) failed, log in $(call handoff_log,$(1),extract)"; exit 1; }
	sed '1,20s/^\*DATE .*/*DATE ""/' $$@.raw > $$@.part
	rm $$@.raw
	mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_spef,$(1),$(corner)): $(call handoff_work,$(1))/$(1).spef
	mkdir -p $(HANDOFF)/spef
	cp $$< $$@
)

# TIMING MODELS
# The models are written from the functional constraints without the driving cells, which would add the
# clock port's buffer to every arc. A partition's model is timed on its own parasitics, the top's on the
# whole hierarchy with every partition copy's parasitics, so that its clock pin carries the partitions'
# trees too.
$(call handoff_work,$(1))/$(1)_model.sdc: $(call content,constraints/$(1)_func.sdc)
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' constraints/$(1)_func.sdc > $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_lib,$(1),$(corner)): $(call handoff_model_inputs,$(1)) $(call handoff_work,$(1))/$(1)_model.sdc \
    $(call content,flow/handoff/timing_model.tcl scripts/model_loads.py)
	mkdir -p $(HANDOFF)/lib
	rm -f $$@
	$$(call handoff_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/handoff/timing_model.tcl \
	  RUN_LOG_NAME_STEM=model_$(corner) HANDOFF_CORNER=$(corner) HANDOFF_KIT=$(HANDOFF_KIT_$(corner)) \
	  'HANDOFF_NETLISTS=$(call handoff_model_netlists,$(1))' HANDOFF_MODEL_SPEF=$(call handoff_model_spef,$(1)) \
	  HANDOFF_MODEL_SDC=$(call handoff_work,$(1))/$(1)_model.sdc 'HANDOFF_MACRO_LIBS=$(HANDOFF_MACRO_LIBS)' \
	  HANDOFF_LIB=$$@.part HANDOFF_LOADS=$$@.loads run > /dev/null \
	  || { echo "$(corner) model of $(1) failed, log in $(call handoff_log,$(1),model_$(corner))"; exit 1; }
	grep -q '^Found 0 partially unannotated drivers' $(call handoff_log,$(1),model_$(corner)) \
	  || { echo "$(corner) model of $(1): drivers without all their parasitics, see $(call handoff_log,$(1),model_$(corner))"; \
	    exit 1; }
	$(PYTHON) scripts/model_loads.py --lib $$@.part --loads $$@.loads
	rm $$@.loads
	mv $$@.part $$@
)

# CONSTRAINTS
# Each mode's constraints are written with the port budgets' reference register named, so that they load
# without the sign-off command's helper, and are then loaded alone in a plain timer session.
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_sdc,$(1),$(mode)): $(call handoff_netlist,$(1)) $(call handoff_spef,$(1),slow) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(1),$(corner))) \
    $(call content,constraints/$(1)_$(mode).sdc scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl)
	mkdir -p $(HANDOFF)/sdc
	rm -f $$@
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_sdc.py --level $(1) --constraints constraints/$(1)_$(mode).sdc \
	  --netlist $(call handoff_netlist,$(1)) --spef $(call handoff_spef,$(1),slow) --handoff $(HANDOFF) \
	  $(foreach block,$(LAYOUT_BLOCKS_$(1)),--block $(block)) --work $(call handoff_work,$(1))/sdc_$(mode) --out $$@
)

HANDOFF_FILES += $(call handoff_lef,$(1)) $(call handoff_netlist,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(corner)) $(call handoff_spef,$(1),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level))))

# FLAT PARASITICS
# The top's parasitics with every partition copy's joined in, for the top's model and the boundary timing.
$(HANDOFF)/work/flat.spef: $(foreach level,$(LAYOUT_LEVELS),$(call handoff_work,$(level))/$(level).spef) \
    $(call content,scripts/flat_spef.py)
	$(PYTHON) scripts/flat_spef.py --top $(call handoff_work,gadolinite)/gadolinite.spef \
	  $(foreach level,$(LAYOUT_BLOCKS_gadolinite),$(foreach instance,$(HANDOFF_INSTANCES_$(level)), \
	    --part $(instance)=$(call handoff_work,$(level))/$(level).spef)) --out $@

# MERGED GDS
# The top's GDS already holds the partitions' and the kit's cells. It is handed over only once every
# partition and macro of the netlists stands in it as often as they are instantiated.
$(HANDOFF)/gds/gadolinite.gds: $(call handoff_stamp,gadolinite) \
    $(foreach level,$(LAYOUT_LEVELS),$(call handoff_netlist,$(level))) $(call content,scripts/handoff_check.py)
	mkdir -p $(@D)
	rm -f $@
	$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_check.py gds --gds $(call final_results,gadolinite)/6_final.gds \
	  --top gadolinite \
	  $(foreach level,$(LAYOUT_LEVELS),--netlist $(call handoff_netlist,$(level)))
	cp $(call final_results,gadolinite)/6_final.gds $@.part
	mv $@.part $@

HANDOFF_FILES += $(HANDOFF)/gds/gadolinite.gds

.PHONY: handoff handoff-views handoff-layout-files
handoff-layout-files:

handoff-views: $(HANDOFF_FILES)

# The corners' models are compared with each other and every file is listed once all are written. The
# views are handed over only if no layout changed while they were written.
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@$(foreach level,$(LAYOUT_LEVELS),(cd $(call final_results,$(level)) && $(handoff_listing)) | \
	  cmp -s - $(call handoff_stamp,$(level)) || { echo "the layout of $(level) changed while its views were written: \
	  run make handoff again"; exit 1; };)
	$(PYTHON) scripts/handoff_check.py views --handoff $(HANDOFF) $(foreach level,$(LAYOUT_LEVELS),--level $(level))

clean::
	rm -rf $(HANDOFF)

# BOUNDARY TIMING
# The top timed on the partitions' models is held to flat timing on every path across a partition pin.
# BOUNDARY_OPTIONS can put a changed model in place of one, as --model gadolinite_slice_slow=FILE, or give the
# top's drivers of the partitions' clock pins another cell in both analyses, as --clock-driver BUFx24_ASAP7_75t_L.
.PHONY: boundary-timing
boundary-timing:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/boundary_timing.py --handoff $(HANDOFF) --work $(HANDOFF)/work/boundary \
	  --jobs 8 $(BOUNDARY_OPTIONS)

# THE TOP'S MODEL
# The top's model in a context of its port budgets against the routed top with every partition copy, and its
# clock tree paths against the clock report. TOP_MODEL_OPTIONS can put a changed model in place of one, as
# --model slow=FILE.
.PHONY: top-model
top-model:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/top_model.py --handoff $(HANDOFF) --work $(HANDOFF)/work/top_model \
	  --clock-work $(FLAT_WORK)/clock --jobs 6 $(TOP_MODEL_OPTIONS)
