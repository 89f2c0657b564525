# Slice clock tree completion

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# Give the macros a tree of their own, fed from the clock port beside the root of the register tree. It reaches
# them about 30 ps ahead of the registers' mean, which hold at the macro inputs (50 ps asked) needs, and the paths
# into the macros have over 100 ps of setup to give. Hung on leaf nets of the register tree instead, the macros'
# 25 fF clock pins spread the tree by 260 ps and hold repair ran out of buffers.
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] macro_clock_root]
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm Y] connect $macro_clock
set pin [$clock_port getBBox]
set core [$block getCoreArea]
$root setLocation [$pin xMin] [$core yMin]
$root setPlacementStatus PLACED
foreach name $::macro_clock_pins {
  [[$block findInst $name] findITerm clk] connect $macro_clock
}
global_connect
puts "post_cts: [llength $::macro_clock_pins] macro clock pins on macro_clock"

# Build the macro tree alone, leaving the register tree as it is
clock_tree_synthesis -clk_nets macro_clock -buf_list $::env(CTS_BUF_LIST)
detailed_placement

# Order the scan chains by clock leaf
source $::env(SLICE_DIR)/scan_reorder.tcl

# Time the tree with every mode's paths. Estimate the wires before the constraints, so that the port budgets count
# from a mean clock arrival measured on them, and again after, so that the output loads reach the estimate.
estimate_parasitics -placement
source $::env(SLICE_DIR)/repair_constraints.tcl
estimate_parasitics -placement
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
