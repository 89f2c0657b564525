# Slice macro placement hook

source $::env(SLICE_DIR)/macro_halo.tcl
source $::env(SLICE_DIR)/readback_regions.tcl
