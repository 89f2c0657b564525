# Top global route hook

# Keep signal routes on M2 to M6 and let only the clock trees use M7. The M7 straps of the grid over the spine leave
# few tracks, and signal routes that climbed to them overflowed 81 tracks where M2 to M6 overflowed 3.
set_routing_layers -signal M2-M6 -clock M4-M7

# Let the scan ports' nets, and the nets of the buffers beside the scan input pins, cross their slices on M7. Their
# pins stand on the die edge beyond the slices, and routed round through the channels, which have no rows for
# repeaters, scan_in missed the slices' setup by 30 ps in func.
set scan_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_in*]] \
  -filter "direction == input"]]
set_net_routing -layers M2-M7 [concat [get_nets -of_objects [get_ports {scan_in* scan_out*}]] \
  [get_nets -of_objects [get_pins -of_objects $scan_buffers -filter "direction == output"]]]

# Constrain the repair after global routing as after the tree. Estimate the wires first, so that the mean clock
# arrival that the port budgets count from is measured on them.
estimate_parasitics -placement
source $::env(TOP_DIR)/repair_constraints.tcl
