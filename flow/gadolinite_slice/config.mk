export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/gadolinite_slice
COMMON_DIR := $(PROJECT_DIR)/flow/common
LAYOUT_BUILD ?= $(PROJECT_DIR)/build

# DESIGN
export DESIGN_NAME = gadolinite_slice
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/gadolinite_slice/synth/gadolinite_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/gadolinite_slice_func.sdc
export POST_SYNTH_TCL = $(COMMON_DIR)/constraints_check.tcl

# The flow times scan_en as an input, so that its buffer tree and the shift paths are repaired too.
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/macro_check.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(COMMON_DIR)/partition_grid.tcl
export POST_PDN_TCL = $(COMMON_DIR)/grid_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/placement.tcl
export SCAN_CHAINS = 0 1 2 3
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spares.tcl

# SPARE CELLS
# Clusters for metal-only changes on a 25 um grid over the core, which leaves every register within the
# 30 um reach of a spare once the points on macros have moved aside (plan, Spare cells).
export SPARE_PITCH = 25
export SPARE_REACH = 30
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spare_gates.tcl

# CLOCK TREE AND REPAIR
# The tree is built by the project's own scripts from the clock pin, with four region roots. Timing is
# repaired in the hook after the tree, where the port budgets can follow it, and hold keeps 10 ps because a
# partition reads worse in flat timing than alone.
include $(COMMON_DIR)/clock.mk
export CLOCK_REGIONS = 4
# The slice's macro clock gates sit at the SRAMs' clock pins on the north edge, 118 um from the clock pin on the
# south edge. As loads of the region roots they pulled two roots north, the clock pin's load in the slice's
# timing view rose from 27.9 to 35.4 fF, and every register came about 16 ps later (runs R11 and I2). As leaves,
# with the roots 0.8 of the way to their loads' centre, the pin's wire reads 21.3 fF at the tree step instead
# of 28.3, and the latest register 19.5 ps earlier (run K1).
export CLOCK_ROOT_REACH = 0.8
export CLOCK_MACRO_LEAF = 1
export PRE_CTS_TCL = $(COMMON_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(COMMON_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Each chain register takes its bit or the bit 24 places up, so hold is padded on the ports' own branches.
export HOLD_BRANCH_PORTS = spec_in_* result_in_* cfg_in_*
# The routing stage drops the flow's own margin, so the repair on extracted wires reads this copy.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Setup keeps 5 ps: with the designed tree a chain input path that the router's extraction met by 2.8 ps missed
# sign-off by 0.7 ps (trial run R7).
export SETUP_SLACK_MARGIN = 5
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# GLOBAL ROUTING
# Detailed routing starts only from a global route within 30 ps of setup.
export FASTROUTE_TCL = $(COMMON_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_gate.tcl
export ROUTE_SETUP_FLOOR = 30

# FINISHING
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_rc.tcl
