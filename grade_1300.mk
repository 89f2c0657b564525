# 1.3 GHz grade settings

# Lay out the same design in build folders of its own, with the grade's constraints and flow settings
SLICE_WORK := $(BUILD)/rlu_slice_1300
SLICE_SDC := constraints/rlu_slice_1300.sdc
SLICE_CONFIG := flow/rlu_slice_1300/config.mk
SLICE_VIEW_SDC := constraints/rlu_slice_1300_views.sdc
SLICE_LIMITS := signoff/rlu_slice_1300.limits.toml

# Top, with the monitor corridors in its floorplan
TOP_BUILD := build/rlu_top_1300
TOP_SDC := constraints/rlu_top_1300.sdc
TOP_CONFIG := flow/rlu_top_1300/config.mk
TOP_VIEW_SDC := constraints/rlu_top_1300_views.sdc
TOP_SLICE_VIEWS := $(SLICE_WORK)/views
TOP_LIMITS := signoff/rlu_top_1300.limits.toml
TOP_GRADE_FILES := flow/rlu_top_1300/pdn.tcl flow/rlu_top/corridors.tcl flow/rlu_top/monitor.mk
TOP_MONITOR_ACCESS = $(TOP_RESULTS)/monitor_access.json

# Keep the top's hold buffers off the input paths that are short of setup at 769 ps
TOP_ECO_GUARD := 1
