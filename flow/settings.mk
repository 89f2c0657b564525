# Flow settings shared by the levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# Kit views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTERS = fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram7_256x34
export SRAM_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets its own list after this file, so this one overrides it. DFFHQx4 has no scan twin,
# and SDFH is left free so that repair can size the swapped flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export HOLD_ROOM_WIDTH = 4.32
export HOLD_ROOM_DENSITY = 60

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Scan
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
