# Layout settings of trf_slice: design, libraries and layers here, each
# stage's own settings in its file

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = trf_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/trf_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/trf_slice.func.sdc

# Libraries: RVT first, so that flops, ties and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SRAMS = fakeram7_256x34 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. Registers and clock gates stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L

# Signals route on M2 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repeatable runs
export NUM_CORES = 8
export OR_SEED = 1

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
