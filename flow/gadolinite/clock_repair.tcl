source $::env(PROJECT_DIR)/flow/common/clock_repair.tcl

# SCAN INPUT HOLD
# Flat timing counts the port budgets from the mean clock arrival of every register, partitions included,
# and read the hold of the top's scan inputs 12 to 13 ps worse than the top's own timing, which the repairs
# aim at (runs P12 and P13). Each of the top's scan inputs gets a second buffer behind its port buffer,
# kept by the repairs, for about 10 ps at FF. Shift runs at 100 MHz and the functional scan paths end at
# the stations' scan inputs, so setup has room for it. The buffer's name gets a number appended.
foreach chain $::env(SCAN_CHAINS) {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets "scan_in_buffered_$chain"] \
    -buffer_name scan_in_hold_$chain -net_name scan_in_held_$chain
  set_dont_touch [get_cells "scan_in_hold_${chain}*"]
}
global_connect
detailed_placement

# BUS CELLS
source $::env(PROJECT_DIR)/flow/gadolinite/bus_cells.tcl
bus_cells::stage clock_tree
