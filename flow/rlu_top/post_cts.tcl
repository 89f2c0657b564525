# Top clock tree completion

source $::env(TOP_DIR)/slice_clock.tcl

# Time the tree with the functional constraints, without the ideal latency
# that the placement stages gave the slices
unset_clock_latency -clock clk [get_pins -of_objects [get_cells -filter "ref_name == rlu_slice" *] -filter "name == clk"]
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the balance against the slices
report_slice_balance [slice_insertion_delay $::env(SLOW_LIB_FILES)] slow
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
