# DESIGNED CLOCK TREE
# Cells and sizes of the tree that flow/common/clock_cells.tcl builds (plan, section Clocking). Every clock
# cell is LVT.
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
export CLOCK_GATE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BRANCH_CELL = BUFx12_ASAP7_75t_L
export CLOCK_LEAF_CELL = BUFx12_ASAP7_75t_L
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L

# Leaves take at most 48 registers within 50 um, which holds their slew under the aim at SS. A gate is
# copied for every twelve leaves within 80 um, and the ungated registers get two branch levels of fanout four
# within 80 um.
export CLOCK_LEAF_SIZE = 48
export CLOCK_LEAF_SPAN = 50
export CLOCK_LEAF_INPUT = 1.2
export CLOCK_GATE_LEAVES = 12
export CLOCK_GATE_SPAN = 80
export CLOCK_BRANCH_FANOUT = 4
export CLOCK_BRANCH_SPAN = 80
export CLOCK_FREE_LEVELS = 2

# First sizes of the gate copies by their load in fF, and the sizes that the balance chooses from for the
# gates, the buffers and the gates' own buffers.
export CLOCK_GATE_SIZES = 6 ICGx2_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 20 ICGx6p67DC_ASAP7_75t_L 60 ICGx8DC_ASAP7_75t_L
export CLOCK_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export CLOCK_BUFFER_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_GATE_BUFFER_CELLS = $(CLOCK_BUFFER_CELLS)

# Balance: slew aim at the loads of every level at SS, in ps, the lead over the level's target beyond which a
# cell of the padded levels gets a pad, how much closer to the target a larger cell must come to be taken,
# and the lead of a group of registers (a partition, or the top's own) over the latest group beyond which it
# gets a pad.
export CLOCK_SLEW_AIM = 50
export CLOCK_PAD_THRESHOLD = 10
export CLOCK_PAD_LEVELS = leaves
export CLOCK_SIZE_TOLERANCE = 2
export CLOCK_GROUP_THRESHOLD = 10
# The pin's arrival carries the constraints' late derate, and a partition's view gives its insertion without
# one, so the view's share is derated alike before the groups are compared.
export CLOCK_VIEW_DERATE = 1.05

# Where a partition's region roots stand, as a share of the way from its clock pin to the centre of their
# loads, and whether a gate in front of one SRAM's clock pin stands in for the pin's leaf buffer. The levels
# that change them say why.
export CLOCK_ROOT_REACH = 1
export CLOCK_MACRO_LEAF = 0
