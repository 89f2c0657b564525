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
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/post_macro_place.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl
export PIN_ORDER_FILE = $(SLICE_DIR)/pin_order.cfg
export PIN_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/post_global_place.tcl

# Clock tree. The stock flow drops SDC_FILE after the floorplan, so the hooks read the constraints under a
# name of their own.
export SLICE_SDC_FILE := $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl
# Keep 17 ps of hold in hand at both corners, because hold inside a slice reads 4 to 6 ps worse in the
# top's flat timing than here, and sign-off read it up to 4.4 ps under the global route's figure (run S16)
export HOLD_SLACK_MARGIN = 17
# Repair setup to 30 ps, because repair otherwise stops at zero slack and leaves the rest to placement. Without
# it, a destination trie leaf path to the route records kept only 14.9 ps at global route.
export SETUP_SLACK_MARGIN = 30

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(SLICE_DIR)/pre_final_report.tcl
