# SIMULATION
# Four-state runs, in which every register and macro word starts unknown.
SIMULATOR := poppy
SIMULATION_SEED ?= 1

# $(call simulate,FILE LIST,TOP,INCLUDE FOLDERS,DEFINES,LOG) fails on an error of the bench or of the compile.
# The cell models carry no delays, so path delays and timing checks are off, and the models without a time
# unit take the bench's.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIMULATION_SEED) -nospecify --timescale 1ns/1ps \
  $(addprefix +incdir+,$(3)) $(addprefix +define+,$(4)) > $(5) 2>&1 || { tail -25 $(5); exit 1; }
