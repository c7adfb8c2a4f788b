SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synthesis.tcl
SYNTHESIS_THREADS := 8
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/equivalence/job.yaml
EQUIVALENCE_WALL_S := 3600

# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# Slow corner only. Flops and clock gates are LVT, logic may take any of the three flavours.
CELL_LIBS := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT, \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram_256x128.lib
LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef

# A partition is a black box at the top until the layout has written its slow view.
block_libs = $(foreach block,$(BLOCKS_$(1)),$(realpath $(call block_view,$(block))))
block_boxes = $(foreach block,$(BLOCKS_$(1)),$(if $(wildcard $(call block_view,$(block))),,$(block)))
libraries = $(CELL_LIBS) $(MACRO_LIBS) $(call block_libs,$(1))

# SYNTHESIS
# $(call synthesize,LEVEL) writes build/LEVEL/synth/LEVEL.v, its reference and stages for the equivalence check, and reports.
# $(call synthesize_sources,LEVEL,FOLDER,FILES) does the same for other sources of the level, such as a patched copy.
synthesize = $(call synthesize_sources,$(1),$(BUILD)/$(1)/synth,$(call design_files,$(1)))
synthesize_sources = mkdir -p $(2) && PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) constraints/$(1)_func.sdc \
  threads=$(SYNTHESIS_THREADS) $(addprefix lib=,$(call libraries,$(1))) $(addprefix lef=,$(LEFS)) \
  $(addprefix block=,$(call block_boxes,$(1))) $(addprefix keep=,$(KEEP_$(1))) $(3) \
  > $(2)/synthesis.log 2>&1 || { tail -20 $(2)/synthesis.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level down. Only exit status 0 is a pass.
quoted_libraries = $(subst $() ,$(comma) ,$(patsubst %,'%',$(call libraries,$(1))))
comma := ,

define check_equivalence
@work=$$(cd $(BUILD)/$(1)/synth && pwd -P)/equivalence && rm -rf $$work && mkdir -p $$work/in && \
  cp -r $(addprefix $(BUILD)/$(1)/synth/,$(1).v $(1).ref.v $(1).ref.v.boxes stages) $$work/in/ && \
  sed -e "s|@TOP@|$(1)|g" -e "s|@LIBRARIES@|$(call quoted_libraries,$(1))|" -e "s|@WALL_S@|$(EQUIVALENCE_WALL_S)|" \
    -e "s|@THREADS@|$(SYNTHESIS_THREADS)|" $(EQUIVALENCE_JOB) > $$work/job.yaml && \
  cd $$work && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; grep -m1 Verdict run.log; exit $$status; }
endef

# PLACED NETLIST EQUIVALENCE
# The placed netlist carries scan chains and repair buffers. It is proved against the RTL with scan_en held at 0
# and the scan outputs taken off both sides, because the RTL ties them low until the chains are stitched.
# Synthesis's stages go along as hints, which the checker uses only to pair registers. Without them, one CI run
# of an unchanged placed slice ended "INCONCLUSIVE (exit 2): no relation between the registers was found",
# which over 40 runs here on the same inputs, under load, on one core and with an empty HOME did not repeat.
EQUIVALENCE_PLACED_JOB := tools/equivalence/placed.yaml

define check_placed_equivalence
@work=$$(mkdir -p $(BUILD)/$(1)/equiv_placed && cd $(BUILD)/$(1)/equiv_placed && pwd -P) && rm -rf $$work/in && mkdir -p $$work/in && \
  $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(call libraries,$(1))) $(addprefix --blackbox ,$(BLOCKS_$(1))) \
    --remove-port scan_out -o $$work/in/$(1).ref.v $(call design_files,$(1)) > $$work/reference.log 2>&1 && \
  $(PYTHON) scripts/drop_ports.py $(2) $$work/in/$(1).v --top $(1) --port scan_out && \
  cp -r $(BUILD)/$(1)/synth/stages $$work/in/ && \
  sed -e "s|@TOP@|$(1)|g" -e "s|@LIBRARIES@|$(call quoted_libraries,$(1))|" -e "s|@WALL_S@|$(EQUIVALENCE_WALL_S)|" \
    -e "s|@THREADS@|$(SYNTHESIS_THREADS)|" $(EQUIVALENCE_PLACED_JOB) > $$work/job.yaml && \
  cd $$work && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; grep -m1 Verdict run.log; exit $$status; }
endef
