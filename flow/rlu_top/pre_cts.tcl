# Top clock tree preparation

source $::env(TOP_DIR)/slice_clock.tcl

# Drop the ideal latency of the placement stages
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rlu_slice" *] -filter "name == clk"]
unset_clock_latency -clock clk $slice_clock_pins

# Leave the slices on the tree. The builder reads their insertion delay from
# the timing model and clocks their pins that much ahead of the spine.
puts "pre_cts: slice insertion delay [slice_insertion_delay $::env(SLOW_LIB_FILES)] ps at the slow corner"

# Let the tree builder size the clock gates. Each result buffer entry gates 40 flops spread over its port end, and
# the smallest gate put those branches 100 ps behind the rest of the tree.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]

# Estimate clock wires on the layer that the trunk and branches use
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
