# Top clock tree completion

source $::env(TOP_DIR)/slice_clock.tcl

# Time the tree with every mode's paths. Estimate the wires before the constraints, so that the port budgets count
# from a mean clock arrival measured on them, and again after, so that the output loads reach the estimate.
estimate_parasitics -placement
source $::env(TOP_DIR)/repair_constraints.tcl
estimate_parasitics -placement

# Delay the register port's clock to the core clock's mean arrival. The tester runs both in phase in shift and
# capture, where the table controller's command paths into the core are timed for hold, and the register port's
# tree, a third as deep as the core's, clocked them 250 ps early at the fast corner. The chain uses the tree's own
# cells, so that it follows the core tree across corners.
set block [ord::get_db_block]
set register_pin [[$block findBTerm csr_clk] getBBox]
set core_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1}]
set delay_location [list $core_x [ord::dbu_to_microns [$register_pin yMin]]]
set core_arrival [mean_clock_arrival clk slow]
set stages 0
while {[mean_clock_arrival csr_clk slow] < $core_arrival - 15 && $stages < 40} {
  set stage [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net csr_clk -location $delay_location \
    -buffer_name csr_clk_delay -net_name csr_clk_delay]
  set_dont_touch $stage
  estimate_parasitics -placement
  incr stages
}
puts [format "post_cts: %d stages put csr_clk at %.1f ps, clk at %.1f ps" $stages \
  [mean_clock_arrival csr_clk slow] $core_arrival]

# Pad the register-port reset for its removal check in shift and capture, where its pin is timed against csr_clk,
# and the first stage of each synchronizer for hold there, where its clocks run in phase. The functional modes bound
# these paths by a maximum delay and drop hold, so the repair never sees them, and with the two trees in line some
# took them 5 to 9 ps short at the fast corner.
set reset_pin [[$block findBTerm csr_rst_n] getBBox]
set reset_location [list $core_x [ord::dbu_to_microns [$reset_pin yMin]]]
for {set pad 0} {$pad < 6} {incr pad} {
  set_dont_touch [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net csr_rst_n -location $reset_location \
    -buffer_name csr_rst_n_pad -net_name csr_rst_n_pad]
}
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match *_sync.first_stage* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend first_stages [$inst getName]
  }
}
foreach name $first_stages {
  for {set pad 0} {$pad < 2} {incr pad} {
    set_dont_touch [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -load_pins [get_pins $name/D] \
      -buffer_name sync_pad -net_name sync_pad]
  }
}
puts "post_cts: csr_rst_n and [llength $first_stages] synchronizer first stages padded for hold in the test modes"
estimate_parasitics -placement

# Report the balance against the slices
report_slice_balance [slice_insertion_delay $::env(SLOW_LIB_FILES)] slow
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper

# Keep a site free on each side of every clock buffer. The tree builder sets the root and leaf buffers of each gated
# net at the centroid of its sinks, and where the gates of a queue's entries stand together their buffers stack: on a
# layout with the 52 um spine, nine BUFx12 and three ICGx2 of one slice queue filled 6 x 4 um of the spine's centre,
# and the only gcells over capacity after global routing (M2, 2 tracks) were theirs.
set_placement_padding -masters $::env(CTS_BUF_LIST) -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
