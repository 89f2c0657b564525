# Top level flow settings, 1.3 GHz grade

export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlu_top_1300.sdc
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/rlu_slice_1300/views
include $(dir $(lastword $(MAKEFILE_LIST)))../rlu_top/config.mk

# Power grid, with the monitor corridors blocked from the floorplan on
include $(FLOW_DIR)/rlu_top/monitor.mk
export PDN_TCL = $(FLOW_DIR)/rlu_top_1300/pdn.tcl

# Final report, with the corridors' obstructions kept in the DEF
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rlu_top_1300/pre_final_report.tcl
