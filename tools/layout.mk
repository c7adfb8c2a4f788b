# PLACE AND ROUTE
# The layout runs the stock make flow with this tool in place of openroad.
LAYOUT_EXE := $(shell command -v laypnr)

# Threads per run. Two levels may run side by side on the 15-core machine.
LAYOUT_THREADS ?= 8

# Options of the tool's own, passed on every call of the flow.
LAYOUT_FLOW_OPTIONS := OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
