# PORT BUFFERS
# Sign-off wants a buffer at every switching port. Without this setting the repairs after the tree take out
# input buffers that stand alone in front of a register.
set_opt_config -keep_port_buffers 1
