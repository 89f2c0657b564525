# Constraints for timing repair

# Read the constraints without a mode. They then leave scan_en, test_mode and the collar select free at the
# at-speed period, so that the repair sees the paths of all four modes. Shift mode itself cannot be repaired here,
# because a clock gate whose test enable is held at 1 passes no edge in the timer and hides its registers.
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
puts "repair_constraints: all four modes at [get_property [get_clocks clk] period] ps"
