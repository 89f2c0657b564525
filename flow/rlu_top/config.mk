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
export TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
export TOP_SCAN_BUFFER = BUFx6f_ASAP7_75t_R
export DONT_BUFFER_PORTS = 1

# Power grid
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_GRID_TCL = $(WORK_HOME)/floorplan/grid.tcl

# Global placement on the routing layers of global routing, with the layout tool's own settings that the make
# include names
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export TOOL_PLACE_TCL

# Scan segments, stitched after global placement behind the slices' traced chains
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export TOP_SLICE_CHAINS = $(WORK_HOME)/floorplan/slice_chains.json

# Clock tree
export TOP_SDC_FILE := $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -max_skew 30
export CTS_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing up to M7, with M8 and M9 left to the grid
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl

# Fill, with the scan input rows opened to it
export PRE_FILLCELL_TCL = $(TOP_DIR)/pre_fillcell.tcl

# Final report and GDS, with the slice's layout merged in
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl
export ADDITIONAL_GDS += $(SLICE_VIEWS)/rlu_slice.gds
