LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef LAYOUT_EXE
include $(LAYOUT_ROOT)/tools/layout.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON ?= python3
LAYOUT_LEVELS := gadolinite_slice gadolinite_gradient gadolinite
PICTURE_EXE := $(shell command -v openroad)
KIT_DIR := $(FLOW_HOME)/platforms/asap7

layout_work = $(abspath $(BUILD))/$(1)
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_views = $(call layout_work,$(1))/views

# A level is laid out from its own synthesis unless LAYOUT_NETLIST_LEVEL names another netlist.
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)

# The final layout of a level, which for the top is the variant under sign-off.
TOP_VARIANT ?= base
final_results = $(call layout_work,$(1))/results/asap7/$(1)/$(if $(filter gadolinite,$(1)),$(TOP_VARIANT),base)

# The netlist comes from synthesis, so the flow is told to take its copies of the netlist and the
# constraints as they stand.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call layout_work,$(1)) \
  LAYOUT_BUILD=$(abspath $(BUILD)) $(LAYOUT_FLOW_OPTIONS) $(LAYOUT_LEVEL_OPTIONS_$(1)) NUM_CORES=$(call layout_threads,$(1)) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

# Partitions whose views the top places.
LAYOUT_BLOCKS_gadolinite := gadolinite_slice gadolinite_gradient

# DOWNSIZING SETTINGS
# Cells that keep more setup slack at SS than the margin for a later metal-only change take a higher
# threshold on the routed database. DOWNSIZE_SIZES=1 also lets them take a smaller drive, whose nets are then
# routed again (plan, section Downsizing).
DOWNSIZE_MARGIN := 66
DOWNSIZE_ROUTE_GUARD := 5
DOWNSIZE_HOLD_GUARD := 20
DOWNSIZE_SIZES ?= 0

# The top places its bus cells again after the repair on extracted wires, which comes with detailed routing.
LAYOUT_LEVEL_OPTIONS_gadolinite := POST_DETAIL_ROUTE_TCL=$(LAYOUT_ROOT)/flow/gadolinite/detail_route.tcl

# LEVEL RULES
# Each stage writes its database under build/LEVEL and is redone when its input or the content of one of its
# own scripts changes, so a change restarts the flow from the stage that it affects.
define layout_level
$(1)_RESULTS := $(call layout_results,$(1))
$(1)_LEVEL_SCRIPTS := $(call content,flow/$(1)/config.mk flow/common/plan.tcl)
$(1)_BLOCK_VIEWS := $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call layout_views,$(block))/$(block).lef \
  $(call layout_views,$(block))/$(block)_slow.lib $(call layout_views,$(block))/$(block)_fast.lib)

$(1)_BLOCK_GDS := $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call layout_results,$(block))/6_final.gds.sha256)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) views-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.def
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds

# SYNTHESIS HAND-OVER
# A copy is only renewed when its text changes, so a synthesis run that gives the same netlist redoes no
# stage of the layout. An unchanged copy stays older than its source, so the comparison leaves a marker of
# its own. The copies' no-op recipe is marked recursive, so that make -n reads their dates again instead of
# taking them as renewed.
$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_RESULTS)/1_2_yosys.compared ; +@:

$$($(1)_RESULTS)/1_2_yosys.compared: $(call layout_netlist,$(1)) $(call content,constraints/$(1)_func.sdc)
	mkdir -p $$(@D)
	cmp -s $(call layout_netlist,$(1)) $$(@D)/1_2_yosys.v || cp $(call layout_netlist,$(1)) $$(@D)/1_2_yosys.v
	cmp -s constraints/$(1)_func.sdc $$(@D)/1_2_yosys.sdc || cp constraints/$(1)_func.sdc $$(@D)/1_2_yosys.sdc
	touch $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc \
    $$($(1)_BLOCK_VIEWS) $(call content,flow/common/constraints_check.tcl)
	$$(call layout_flow,$(1)) do-1_synth

# FLOORPLAN
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_LEVEL_SCRIPTS) \
    $(call content,flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/common/pins.tcl flow/common/scan_swap.tcl \
    flow/common/route_layers.tcl)
	$$(call layout_flow,$(1)) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb \
    $(call content,flow/$(1)/macros.tcl flow/common/macro_check.tcl)
	$$(call layout_flow,$(1)) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$(call layout_flow,$(1)) do-2_3_floorplan_tapcell

$$($(1)_RESULTS)/2_4_floorplan_pdn.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb \
    $(call content,$(LAYOUT_GRID_$(1)) flow/common/grid_check.tcl)
	$$(call layout_flow,$(1)) do-2_4_floorplan_pdn

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_4_floorplan_pdn.odb
	$$(call layout_flow,$(1)) do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$(call layout_flow,$(1)) do-3_1_place_gp_skip_io

$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb
	$$(call layout_flow,$(1)) do-3_2_place_iop

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb \
    $(call content,flow/common/placement.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl)
	$$(call layout_flow,$(1)) do-3_3_place_gp

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb \
    $(call content,flow/common/pin_registers.tcl $(wildcard flow/$(1)/resize.tcl flow/$(1)/bus_cells.tcl \
    flow/$(1)/bus_routes.tcl) $(if $(wildcard flow/$(1)/bus_routes.tcl),$(LAYOUT_TOOL_BUS_HOOK)))
	$$(call layout_flow,$(1)) do-3_4_place_resized

$$($(1)_RESULTS)/3_5_place_dp.odb: $$($(1)_RESULTS)/3_4_place_resized.odb \
    $(call content,flow/common/legalize.tcl flow/common/spare_gates.tcl flow/common/place_check.tcl \
    $(wildcard flow/$(1)/detail_place.tcl))
	$$(call layout_flow,$(1)) do-3_5_place_dp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_5_place_dp.odb
	$$(call layout_flow,$(1)) do-3_place do-3_place.sdc

# CLOCK TREE
# The tree step also repairs timing in its closing hook, once the port budgets follow the tree.
$$($(1)_RESULTS)/4_1_cts.odb: $$($(1)_RESULTS)/3_place.odb \
    $(call content,flow/common/clock.mk flow/common/clock_cells.tcl flow/common/clock_tree.tcl \
    flow/common/clock_balance.tcl flow/common/clock_repair.tcl $(wildcard flow/$(1)/clock_tree.tcl) \
    $(wildcard flow/$(1)/clock_repair.tcl) $(LAYOUT_TOOL_CTS_HOOK) $(LAYOUT_TOOL_CLOCK_HOOK))
	$$(call layout_flow,$(1)) do-4_1_cts

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/4_1_cts.odb
	$$(call layout_flow,$(1)) do-4_cts

# ROUTING
# Global routing stops the flow on overflow, and its closing hook stops it where setup is far from met, so
# detailed routing starts only on a route that can close.
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb \
    $(call content,flow/common/route_layers.tcl flow/common/route_gate.tcl $(wildcard flow/$(1)/global_route.tcl))
	$$(call layout_flow,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb \
    $(call content,$(LAYOUT_TOOL_ROUTE_HOOK) $(wildcard flow/$(1)/detail_route.tcl))
	$$(call layout_flow,$(1)) do-5_2_route

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_2_route.odb
	$$(call layout_flow,$(1)) do-5_3_fillcell

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_fillcell.odb
	$$(call layout_flow,$(1)) do-5_route do-5_route.sdc

# DOWNSIZING
# The stage writes the database that the final stage reads, in place of the flow's fill step, which this kit
# does not use.
$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/5_route.odb \
    $(call content,flow/common/downsize.tcl flow/common/downsize_corner.tcl)
	$$(call layout_flow,$(1)) do-6_1_fill.sdc do-6_final.sdc
	$$(call layout_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/downsize.tcl RUN_LOG_NAME_STEM=6_0_downsize \
	  DOWNSIZE_MARGIN=$$(DOWNSIZE_MARGIN) DOWNSIZE_ROUTE_GUARD=$$(DOWNSIZE_ROUTE_GUARD) \
	  DOWNSIZE_HOLD_GUARD=$$(DOWNSIZE_HOLD_GUARD) DOWNSIZE_SIZES=$$(DOWNSIZE_SIZES) run

# FINAL
# The final report writes the database, DEF, netlist and parasitics, and the GDS is streamed from that DEF.
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb $(call content,flow/common/final_rc.tcl)
	$$(call layout_flow,$(1)) do-6_report

$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef: $$($(1)_RESULTS)/6_final.odb ;

# The constraints come with the downsizing stage, and need a rule of their own under make -j. The
# no-op is marked recursive, so that make -n reads their date again instead of taking them as renewed.
$$($(1)_RESULTS)/6_final.sdc: $$($(1)_RESULTS)/6_1_fill.odb ; +@:

# The stream writer stamps every library and cell with the time of the run. The stamps are cleared, so that
# a rebuild from the same commit gives the same bytes and a partition's sign-off holds for its rebuilt GDS.
# The top takes a partition's GDS through its hash, so that a partition streamed again to the same bytes
# does not stream the top again.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def $$($(1)_BLOCK_GDS) $(call content,scripts/gds_stamps.py)
	$$(call layout_flow,$(1)) do-gds
	$(PYTHON) scripts/gds_stamps.py $$($(1)_RESULTS)/6_1_merged.gds $$@
	sha256sum < $$@ > $$@.sha256.new
	if cmp -s $$@.sha256.new $$@.sha256; then rm $$@.sha256.new; else mv $$@.sha256.new $$@.sha256; fi

$$($(1)_RESULTS)/6_final.gds.sha256: $$($(1)_RESULTS)/6_final.gds ; +@:

# The open viewer and the checks read DEF, because they cannot read the router's database.
$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb $(call content,flow/common/write_def.tcl)
	$$(call layout_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=$$*_def \
	  DEF_STAGE=$$* run

# VIEWS FOR THE TOP
# Each corner is written in a session of its own, from constraints without the driving cells. The typical
# view serves sign-off alone. Once the partition is routed, its views come from the final database with its
# extracted parasitics and propagated clock, so that the top's tree sees the partition's own insertion delay.
# The views are written to a folder of their own and each replaces the last only when its text changed, so
# that a partition rebuilt to the same views redoes nothing at the top.
$(1)_VIEW_STAGE = $$(if $$(wildcard $$($(1)_RESULTS)/6_final.odb),6_final,3_place)
$(1)_VIEW_FILES := $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib

views-$(1): $(call layout_views,$(1))/$(1).written

$(call layout_views,$(1))/$(1).written: $$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).odb \
    $(call content,constraints/$(1)_func.sdc flow/common/write_views.tcl)
	rm -rf $$(@D)/new
	mkdir -p $$(@D)/new
	grep -v '^ *set_driving_cell' constraints/$(1)_func.sdc > $$(@D)/$(1)_views.sdc
	$$(foreach corner,slow fast typical,$$(call layout_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$$(corner) VIEW_CORNER=$$(corner) VIEW_STAGE=$$($(1)_VIEW_STAGE) VIEW_DIR=$$(@D)/new \
	  VIEW_SDC=$$(@D)/$(1)_views.sdc run &&) true
	cd $$(@D) && for view in $$($(1)_VIEW_FILES); do cmp -s new/$$$$view $$$$view || mv new/$$$$view $$$$view; done
	rm -rf $$(@D)/new
	touch $$@

$$(addprefix $(call layout_views,$(1))/,$$($(1)_VIEW_FILES)): $(call layout_views,$(1))/$(1).written ; +@:

# PICTURE
picture-$(1): $(BUILD)/$(1)/$(1).png

# The picture shows the latest layout, routed where there is one, and a second one its clock nets alone.
$(BUILD)/$(1)/$(1).png: $$(or $$(wildcard $$($(1)_RESULTS)/6_final.def),$$($(1)_RESULTS)/3_place.def) \
    $(call content,scripts/picture.tcl)
	QT_QPA_PLATFORM=offscreen $$(call layout_flow,$(1)) OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) PICTURE_CLOCK_FILE=$$(abspath $$(@D))/$(1)_clock.png run

# PLACED NETLIST AND ITS EQUIVALENCE WITH THE RTL
.PHONY: equiv-placed-$(1)
$(call layout_work,$(1))/equiv_placed/$(1)_placed.v: $$($(1)_RESULTS)/3_place.odb \
    $(call content,flow/common/write_netlist.tcl)
	mkdir -p $$(@D)
	$$(call layout_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist \
	  NETLIST_STAGE=3_place NETLIST_FILE=$$@ run > /dev/null

equiv-placed-$(1): $(call layout_work,$(1))/equiv_placed/$(1)_placed.v
	@echo "equivalence of the placed $(1) with its RTL"
	$$(call check_placed_equivalence,$(1),$$<)

# PLACED TIMING AND CONGESTION
.PHONY: timing-$(1)
timing-$(1): $$($(1)_RESULTS)/3_place.odb flow/common/placed_timing.tcl
	$$(call layout_flow,$(1)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing run \
	  > /dev/null && grep -E "^(functional|worst|tns)|overflow" $(call layout_work,$(1))/logs/asap7/$(1)/base/placed_timing.log

# FLOORPLAN AND SCAN CHECK
check-floorplan-$(1): $$($(1)_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config flow/$(1)/config.mk \
	  --limits signoff/$(1).limits.toml --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	  $$(foreach lef,$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef \
	    $(KIT_DIR)/lef/fakeram_256x128.lef $$(filter %.lef,$$($(1)_BLOCK_VIEWS)),--lef $$(lef))

EARLY_INPUT_$(1) = $$(wildcard $$($(1)_RESULTS)/3_place.def)
endef

LAYOUT_GRID_gadolinite_slice := flow/common/partition_grid.tcl
LAYOUT_GRID_gadolinite_gradient := flow/common/partition_grid.tcl
LAYOUT_GRID_gadolinite := flow/gadolinite/grid.tcl

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

clean::
	rm -rf $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(BUILD)/$(level)/,results logs reports objects views $(level).png))
