# PORT BUFFERS
# Sign-off wants a buffer at every switching port. Without this setting the repairs after the tree take out
# input buffers that stand alone in front of a register.
set_opt_config -keep_port_buffers 1

# CLOCK ESTIMATES
# The designed tree is balanced on placement estimates, which read the tree's long wires 30 to 40 ps late
# against extraction. With the extraction rules in force the estimates follow extraction instead.
set_extraction_rules_file -flow $::env(RCX_RULES)
