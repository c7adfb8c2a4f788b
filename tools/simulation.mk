# SIMULATION
# Four-state runs, in which every register and macro word starts unknown.
SIMULATOR := poppy
SIMULATION_SEED ?= 1

# $(call simulate,FILE LIST,TOP,INCLUDE FOLDERS,DEFINES,LOG) fails on an error of the bench or of the compile.
# The cell models carry no delays, so path delays and timing checks are off, and the models without a time
# unit take the bench's.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIMULATION_SEED) -nospecify --timescale 1ns/1ps \
  $(addprefix +incdir+,$(3)) $(addprefix +define+,$(4)) > $(5) 2>&1 || { tail -25 $(5); exit 1; }

# One case of the testbench with the output monitor beside it as a second top, for the output comparison. The
# script fills in the fields in braces and reads the bench's verdict from the log, so a failing case does not
# stop the other runs.
SIMULATE_CASE = $(SIMULATOR) sim -f {files} --top {bench} --top {monitor} --seed $(SIMULATION_SEED) -nospecify \
  --timescale 1ns/1ps --threads 1 --build-threads 1 {plusargs}
