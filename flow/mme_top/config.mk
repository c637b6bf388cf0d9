LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mme_top
export DESIGN_NICKNAME = mme_top
export PLATFORM = asap7

# every threshold voltage that synthesis may choose, RVT first for the taps and fillers
export ASAP7_USE_VT = RVT LVT SLVT
# the slow corner for every step
export CORNER = WC

# scan enable is free in layout, so the flow has an SDC of its own
export SDC_FILE = $(ROOT)/constraints/mme_top_func_layout.sdc
export CONSTRAINTS_DIR = $(ROOT)/constraints

# the partition by its abstract, written from its placed database
PARTITION ?= $(ROOT)/build/mme_part/abstract
export ADDITIONAL_LEFS = $(PARTITION)/mme_part.lef
export ADDITIONAL_LIBS = $(PARTITION)/mme_part_$(CORNER).lib

# signals on M2 to M7, with M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
