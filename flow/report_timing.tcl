# Timing and congestion of a saved stage at the slow corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(SET_RC)
set report $::env(REPORT)

# Time with wires estimated from the placement
puts "report_timing: estimating wires of [llength [get_cells *]] instances"
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set out [open $report w]
puts $out "wns [format %.1f [expr {min($wns, 0)}]] ps (worst setup slack [format %.1f $wns] ps)"
puts $out "tns [format %.1f $tns] ps"
puts $out "setup violations [sta::endpoint_violation_count max]"
close $out

# Measure the utilization as cells and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set out [open $report a]
puts $out "utilization [format %.1f [expr {100 * $used / $core_area}]]% of [format %.0f [expr {$core_area / pow([$block getDbUnitsPerMicron], 2)}]] um2"
close $out

# Report the worst paths
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report

# Route globally in this session only, to read the congestion
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file [file rootname $report]_congestion.rpt -verbose
