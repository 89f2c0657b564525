# Slice floorplan hook

source $::env(SLICE_DIR)/keepout.tcl
source $::env(SLICE_DIR)/scan_swap.tcl
