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
TOP_GRADE_FINAL_FILES := flow/rlu_top_1300/pre_final_report.tcl
TOP_MONITOR_ACCESS = $(TOP_RESULTS)/monitor_access.json

# Keep the top's hold buffers off the input paths that are short of setup at 769 ps
TOP_ECO_GUARD := 1

# Simulations and checks on the grade's final layouts, in folders of the grade's own
SIM_SLICE_NETLIST := $(SLICE_WORK)/final/rlu_slice.v
SIM_SLICE_SYNTH := $(SLICE_WORK)/synth/rlu_slice.v
SIM_TOP_NETLIST := $(TOP_BUILD)/final/rlu_top.v
SIM_TOP_SYNTH := $(TOP_BUILD)/synth/rlu_top.v
SIM_WORK := build/simchecks_1300
CHECK_WORK := build/checks_1300
FLAT_WORK := build/flat/timing_1300
FLAT_SLICE_SIGNOFF := build/signoff/rlu_slice_1300

# The top ships as laid out, with its corridors from the floorplan on
SHIP_TOP_FINAL = $(TOP_FINAL)
SHIP_TOP_VIEWS = $(TOP_VIEWS)
SHIP_TOP_ACCESS = $(TOP_MONITOR_ACCESS)

# Sign-off: both levels, the top's MBIST workload and the checks, then the abstracts against the 1.2 GHz grade's
SIGNOFF_LOGS := build/signoff_steps_1300
SIGNOFF_BUILD := sram-views slice-place slice-final slice-views top-place top-cts top-power-sources top-final top-views
SIGNOFF_SLICE_CONFIG := signoff/rlu_slice_1300.toml
SIGNOFF_TOP_CONFIG := signoff/rlu_top_1300.toml
SIGNOFF_MONITOR_CONFIG :=
SIGNOFF_SHIP_CONFIG := signoff/rlu_top_1300.toml
SIGNOFF_LAST_CHECK := check-grade-abstracts

# Port constraints, model check and hand-off set of the grade
PORT_WORK := build/ports_1300
PORT_SLICE_SIGNOFF := build/signoff/rlu_slice_1300
PORT_TOP_SIGNOFF := build/signoff/rlu_top_1300
CHAIN_WORK := build/chains_1300
HANDOFF := build/handoff_1300
DOC_FIGURES_DIR := doc/figures_1300
DOC_SLICE_RUN := F8
DOC_TOP_RUN := G8
DOC_START_RUN := G8

# The classes of the grade's own final layouts, against the grade's own sign-off runs
GAP_WORK := build/grade_gap_1300
GAP_SLICE_SIGNOFF := build/signoff/rlu_slice_1300
GAP_TOP_SIGNOFF := build/signoff/rlu_top_1300
GAP_SLICE_MODEL := $(SLICE_WORK)/views/rlu_slice_CORNER.lib
GAP_REFERENCE_SDC := constraints/rlu_slice_1300.sdc constraints/rlu_top_1300.sdc

# Give the top's hold ECO a margin for this grade's flat timing. Its reference, the mean clock arrival over every
# register with the slices', stands 21.2 ps ahead of the top's own at FF (257.4 against 278.6 ps in run G7), where
# the 1.2 GHz grade's stood up to 16.8 ps ahead, so flat timing read an input path 1.9 ps short of hold. The margin
# keeps about 6 ps there, and the floor covers the offset alone.
TOP_HOLD_MARGIN := 28.0
TOP_HOLD_FLOOR := 22.0
