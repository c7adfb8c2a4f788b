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

# The project's scripts build the whole clock tree before this step (plan, section Clocking). The tree step
# keeps it as it stands and gives its upper nets the tool's non-default rule.
LAYOUT_FLOW_OPTIONS += 'CTS_ARGS=-keep_tree'

# Hooks that use the tool's own commands. The settings are kept in the database from the clock tree on, and
# the last repair runs on extracted wires once detailed routing is clean.
LAYOUT_TOOL_CTS_HOOK := $(LAYOUT_ROOT)/tools/cts_settings.tcl
LAYOUT_TOOL_ROUTE_HOOK := $(LAYOUT_ROOT)/tools/routed_repair.tcl
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_CTS_HOOK=$(LAYOUT_TOOL_CTS_HOOK) POST_DETAIL_ROUTE_TCL=$(LAYOUT_TOOL_ROUTE_HOOK)
# A level whose own hook follows the repair sources it through this name.
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_ROUTE_HOOK=$(LAYOUT_TOOL_ROUTE_HOOK)

# The clock trunk is held to its layers by the router's own per-net setting, from the tree on.
LAYOUT_TOOL_CLOCK_HOOK := $(LAYOUT_ROOT)/tools/clock_layers.tcl
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_CLOCK_HOOK=$(LAYOUT_TOOL_CLOCK_HOOK)

# The plan's buses are held to their layers by the router's own per-net setting, from the repair after
# placement on.
LAYOUT_TOOL_BUS_HOOK := $(LAYOUT_ROOT)/tools/bus_layers.tcl
LAYOUT_FLOW_OPTIONS += LAYOUT_TOOL_BUS_HOOK=$(LAYOUT_TOOL_BUS_HOOK)
