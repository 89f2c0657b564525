# Top level flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME = rlu_top
export DESIGN_NICKNAME = rlu_top
export TOP_DIR = $(FLOW_DIR)/rlu_top

# Netlist, constraints and the slice's views
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/rlu_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlu_top.sdc
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/rlu_slice/views
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/rlu_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/rlu_slice_SS.lib
export SLOW_LIB_FILES += $(SLICE_VIEWS)/rlu_slice_SS.lib
export FAST_LIB_FILES += $(SLICE_VIEWS)/rlu_slice_FF.lib

# Floorplan, written by floorplan.py from the slice's outline
include $(WORK_HOME)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/spine_regions.tcl

# Power grid
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_GRID_TCL = $(WORK_HOME)/floorplan/grid.tcl

# Clock tree
export TOP_SDC_FILE := $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing up to M7, with M8 and M9 left to the grid
export MAX_ROUTING_LAYER = M7
