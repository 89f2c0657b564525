# Top floorplan completion

source $::env(TOP_DIR)/slice_clock.tcl
source $::env(TOP_DIR)/scan_swap.tcl

# Clock the slices early by their insertion delay while clocks are ideal.
# Their timing model counts from the clock pin, so without this every path
# into or out of a slice reads off by that delay until the tree is built.
# The tree builder makes the same balance from the model, and the
# constraints read after the tree drop this latency.
set delay [slice_insertion_delay $::env(SLOW_LIB_FILES)]
set pins [get_pins -of_objects [get_cells -filter "ref_name == rlu_slice" *] -filter "name == clk"]
set_clock_latency -clock clk [expr {-$delay}] $pins
puts "post_floorplan: [llength $pins] slice clock pins $delay ps early"

# Leave the test mode static while clocks are ideal too
source $::env(TOP_DIR)/static_test_mode.tcl
