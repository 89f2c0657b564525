# Slice flow configuration

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME = rlu_slice
export DESIGN_NICKNAME = rlu_slice
export SLICE_DIR = $(FLOW_DIR)/rlu_slice

# Netlist and constraints
export SLICE_WORK ?= $(PROJECT_DIR)/build/rlu_slice
export SYNTH_NETLIST_FILES = $(SLICE_WORK)/synth/rlu_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlu_slice.sdc

# Floorplan derived from the netlist
include $(SLICE_WORK)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(SLICE_WORK)/floorplan/macros.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/macro_halo.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl
export PIN_ORDER_FILE = $(SLICE_DIR)/pin_order.cfg
export PIN_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/post_global_place.tcl
