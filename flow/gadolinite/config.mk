export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/gadolinite
COMMON_DIR := $(PROJECT_DIR)/flow/common
LAYOUT_BUILD ?= $(PROJECT_DIR)/build
SLICE_VIEWS := $(LAYOUT_BUILD)/gadolinite_slice/views/gadolinite_slice
GRADIENT_VIEWS := $(LAYOUT_BUILD)/gadolinite_gradient/views/gadolinite_gradient

# DESIGN
export DESIGN_NAME = gadolinite
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/gadolinite/synth/gadolinite.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/gadolinite_func.sdc
export POST_SYNTH_TCL = $(COMMON_DIR)/constraints_check.tcl

# The flow times scan_en as an input, so that its buffer tree and the shift paths are repaired too.
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# The partitions come in as their placed views, one Liberty file a corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(SLICE_VIEWS)_slow.lib $(GRADIENT_VIEWS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(SLICE_VIEWS)_fast.lib $(GRADIENT_VIEWS)_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS).lef $(GRADIENT_VIEWS).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)_slow.lib $(GRADIENT_VIEWS)_slow.lib
export ADDITIONAL_GDS = $(LAYOUT_BUILD)/gadolinite_slice/results/asap7/gadolinite_slice/base/6_final.gds \
  $(LAYOUT_BUILD)/gadolinite_gradient/results/asap7/gadolinite_gradient/base/6_final.gds

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/macro_check.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
export POST_PDN_TCL = $(COMMON_DIR)/grid_check.tcl

# ROUTING LAYERS
# M7 crosses the partitions north to south, M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/placement.tcl
# Chains 0 to 19 run through the partitions, 20 to 23 through the top's own flops.
export SCAN_CHAINS = 20 21 22 23
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spares.tcl

# SPARE CELLS
# Clusters for metal-only changes on a 25 um grid, which leaves every register within the 30 um reach of a
# spare, and 16 more 6 um apart around the registers that the changes so far have joined: the configuration
# unit's packet state and DELAY, the scheduler's flags and ERRDROP (plan, Spare cells). At 15 um apart the
# ERRDROP counter's late path reached its spares over 14 to 19 um of wire and missed setup by 55 ps.
export SPARE_PITCH = 25
export SPARE_REACH = 30
export SPARE_DENSE_PITCH = 6
export SPARE_DENSE_CLUSTERS = 16
export SPARE_DENSE_REGISTERS = u_config_unit.packet_state* u_config_unit.delay* u_pass_scheduler.due* \
  u_pass_scheduler.overdue* u_pass_scheduler.errdrop*

# in_ready is a register ANDed with rst_n on its way out, and the placer drew the register to the middle
# of the top region.
export PIN_REGISTER_PORTS = in_ready
export PRE_RESIZE_TCL = $(COMMON_DIR)/pin_registers.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl

# BUS CELLS
# After each stage that adds or moves cells, a repeater of a bus stands within BUS_CELL_BESIDE of the station
# register, partition pin or port that ends its hop, unless it stands BUS_CELL_HAUL or more along the hop. A
# net between such a cell and its end then stays under the 7.3 um that a piece may run off the bus's layers
# near a pin (plan, Bus plan), while the router takes a haul of 20 um or more up to the bus's layers. The
# last three are the bus plan check's own allowances.
export BUS_CELL_BESIDE = 6
export BUS_CELL_HAUL = 20
export BUS_WIRE_ALLOWANCE = 7.3
export BUS_PIN_BAND = 2.0
export BUS_PORT_BAND = 3.08

# CLOCK TREE AND REPAIR
# The tree is built by the project's own scripts: a trunk from the port to a node at each partition's pin and
# at each pair of the top's twelve region roots. Timing is repaired in the hook after the tree, where the port
# budgets can follow it. Hold keeps 20 ps: flat timing counts the port budgets from the mean clock arrival of
# every register, partitions included, and read the scan inputs' hold 12.8 ps worse than sign-off at the top,
# which left +2.4 ps at a 10 ps margin (run P12).
include $(COMMON_DIR)/clock.mk
# A leaf at the top is padded only 15 ps ahead, which saves about half of the pads. The top's region roots
# hang in pairs under node buffers.
export CLOCK_REGIONS = 12
export CLOCK_MACRO_LEAF = 1
export CLOCK_PAD_THRESHOLD = 15
# A BUFx16f or BUFx24 draws 8 or 12 uW at typical whatever it drives, against 5.7 uW for a BUFx12, so the
# top's branches stop at BUFx12 and its gate buffers, which drive one gate each, at BUFx4. Early gate
# buffers are padded in front, ahead of their leaves.
export CLOCK_BUFFER_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L
export CLOCK_GATE_BUFFER_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_PAD_LEVELS = upper leaves
export CLOCK_NODE_FANOUT = 2
export CLOCK_NODE_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TOP_NODE_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
# Sizes that the trunk's two top buffers choose from, when the top's registers are brought level with the
# latest partition, and the slew they may leave at their loads at SS. These are node buffers 60 to 140 um
# away, which a BUFx24 already reaches at 82 ps (run C19), far inside the cells' limits, so the aim of the
# levels below does not apply.
export CLOCK_TRUNK_SIZES = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_SLEW = 100
# The trunk keeps to M6 and M7. On M5 to M7 its west leg changed track nine times through M5 and M4 in the
# band under slices 0 and 1, where its double spacing found no free M6 neighbours, and reached the slices'
# pins up to 6.9 ps after the east leg (runs C16 and S2).
export CLOCK_TRUNK_LAYERS = M6-M7
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
# The routing stage drops the flow's own margin, so the repair on extracted wires reads this copy.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_MARGIN = 0

# GLOBAL ROUTING
# Detailed routing starts only from a global route within 30 ps of setup.
export FASTROUTE_TCL = $(COMMON_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export ROUTE_SETUP_FLOOR = 30

# FINISHING
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_rc.tcl
