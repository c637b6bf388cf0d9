LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mme_part
export DESIGN_NICKNAME = mme_part
export PLATFORM = asap7

# every threshold voltage that synthesis may choose, RVT first for the taps and fillers
export ASAP7_USE_VT = RVT LVT SLVT
# the slow corner for synthesis and the views; setup at the slow corner and hold at both in layout
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SDC_FILE = $(ROOT)/constraints/mme_part_func_layout.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# signals on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
