# PLACE AND ROUTE
# The layout runs the stock make flow with this tool in place of openroad.
LAYOUT_EXE := $(shell command -v laypnr)

# Threads per run, pinned per level because the results depend on the count. Two levels may run side by side
# on the 15-core machine. The top's signed-off layout (run P4) was made at 6.
LAYOUT_THREADS ?= 8
LAYOUT_THREADS_gadolinite ?= 6
layout_threads = $(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS))

# Options of the tool's own, passed on every call of the flow.
LAYOUT_FLOW_OPTIONS := OPENROAD_EXE=$(LAYOUT_EXE)

# The tree is bounded by the 40 ps skew budget and built without looking at the data paths. Timed, it
# clocked the slice's chain input registers 15 ps late at FF to help setup at SS, which left no room to pad
# their hold.
# A level may name the root cell of its tree in CTS_ROOT_BUF.
LAYOUT_CTS_OPTIONS ?=
LAYOUT_FLOW_OPTIONS += 'CTS_ARGS=-buf_list {$$(CTS_BUF_LIST)} $$(if $$(CTS_ROOT_BUF),-root_buf $$(CTS_ROOT_BUF)) \
  -repair_clock_nets -max_skew 40 -no_timing $(LAYOUT_CTS_OPTIONS)'

# Hooks that use the tool's own commands. The settings are kept in the database from the clock tree on, and
# the last repair runs on extracted wires once detailed routing is clean.
LAYOUT_TOOL_CTS_HOOK := $(LAYOUT_ROOT)/tools/cts_settings.tcl
LAYOUT_TOOL_ROUTE_HOOK := $(LAYOUT_ROOT)/tools/routed_repair.tcl
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_CTS_HOOK=$(LAYOUT_TOOL_CTS_HOOK) POST_DETAIL_ROUTE_TCL=$(LAYOUT_TOOL_ROUTE_HOOK)

# The plan's buses are held to their layers by the router's own per-net setting, from the floorplan on.
LAYOUT_TOOL_BUS_HOOK := $(LAYOUT_ROOT)/tools/bus_layers.tcl
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_BUS_HOOK=$(LAYOUT_TOOL_BUS_HOOK)
