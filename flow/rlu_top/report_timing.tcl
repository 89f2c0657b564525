# Placed timing and congestion of the top at the slow corner

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set report $::env(TOP_REPORT)

# Time with wires estimated from the placement
puts "report_timing: estimating wires of [llength [get_cells *]] instances"
estimate_parasitics -placement
set out [open $report w]
puts $out "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $out "worst hold slack [format %.1f [worst_slack -min]] ps, ideal clocks"
puts $out "tns [format %.1f [total_negative_slack -max]] ps"
puts $out "setup violations [sta::endpoint_violation_count max]"
close $out

# Report the worst paths of each clock and interface
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report

# Route globally in this session only, to read the spine's congestion
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file [file rootname $report]_congestion.rpt -verbose
