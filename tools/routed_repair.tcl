# PORT BUDGETS ON EXTRACTED WIRES
# The reference register of the port delays was picked on placement estimates when the tree was built. It is
# picked again here on extracted wires, as sign-off does, before the last repair.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
