# gldpc_engine on ASAP7

export PLATFORM        = asap7
export DESIGN_NAME     = gldpc_engine
export DESIGN_NICKNAME = gldpc_engine

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR     := $(PROJECT_HOME)/flow
KIT_DIR       = $(PLATFORM_HOME)/asap7

# Design
RTL_FILES ?= $(if $(wildcard $(PROJECT_HOME)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_HOME)/design.json'))['files']))"))
export VERILOG_FILES ?= $(addprefix $(PROJECT_HOME)/,$(RTL_FILES))
export SDC_FILE       = $(PROJECT_HOME)/constraints/flow.sdc
export GLDPC_FLOW_SDC    = $(SDC_FILE)
export GLDPC_CONSTRAINTS = $(PROJECT_HOME)/constraints

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT RVT SLVT

# Layer parasitics and the flow's own procedures, read by every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# Run control
export NUM_CORES ?= 8
export OR_SEED    = 7

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 889

# Map adders through ABC rather than to FAx1 and HAxp5, which are slow at SS.
export ADDER_MAP_FILE :=

# Stage settings, one file a stage, so that a stage's stamp covers only its own settings
# (flow/stages.txt)
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/detail_route.mk
include $(FLOW_DIR)/finish.mk
