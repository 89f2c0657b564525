# Top global placement hook

# Judge routability on the layers that global routing will use, M2 to M6 for signals, so that the placer makes room
# for the spine's horizontal wires where they crowd
set_routing_layers -signal M2-M6 -clock M4-M7

# Apply the layout tool's own placement settings
if {[info exists ::env(TOOL_PLACE_TCL)]} {
  source $::env(TOOL_PLACE_TCL)
}

# Fix the scan input buffers beside their pins before anything else is placed
source $::env(TOP_DIR)/scan_buffers.tcl
