# Route lookup engine top constraints, 1.3 GHz grade

# Read the top's constraints at the grade's core period
# The layout flow reads a copy of this file from its results folder, where the shared file is found through
# PROJECT_DIR instead.
set ::rlu_core_period 769
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir rlu_top.sdc]]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir rlu_top.sdc]
unset ::rlu_core_period

# Drop hold from the falling edge of tck into clk in the layout flow's mode. The flow times tck at 20 ns against clk
# at 769 ps, two periods with no common multiple in its search, and repair padded the TAP's MBIST start level and the
# tck lockup latches into clk with up to 640 ps of hold buffers against a 769 ps bound. Shift and capture, the only
# modes that time these crossings for hold, launch them half a 10 ns period ahead of the capturing edge.
if {$sdc_mode eq "flow"} {
  set_false_path -hold -fall_from [get_clocks tck] -to [get_clocks clk]
}
