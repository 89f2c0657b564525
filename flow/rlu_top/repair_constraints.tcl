# Constraints for timing repair

# Read the constraints without a mode. They then leave scan_en and the TAP's test mode free at the at-speed periods,
# so that the repair sees the paths of all four modes.
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TOP_DIR)/static_test_mode.tcl
puts "repair_constraints: all four modes at [get_property [get_clocks clk] period] ps"
