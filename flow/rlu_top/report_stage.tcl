# Timing of a saved top stage at both corners

set mode $::env(REPORT_MODE)
set parasitics $::env(REPORT_PARASITICS)
set report $::env(REPORT)
puts "report_stage: $::env(ODB) in $mode mode, wires from $parasitics"

# Read the corners, each with its own libraries and slice view
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(SET_RC)
set_wire_rc -clock -layer M5

# Read the parasitics once before the constraints, so that the mean clock arrival is measured on them, and once
# after, because a load set by the constraints is timed wrongly until the parasitics are read again. Each corner
# reads its own file, as sign-off does.
proc read_parasitics {kind} {
  if {$kind in {placement global_routing}} {
    estimate_parasitics -$kind
  } else {
    read_spef -corner slow $kind
    read_spef -corner fast $kind
  }
}
read_parasitics $parasitics

# Constrain one mode, or all four for repair
set ::env(TOP_SDC_FILE) $::env(TOP_SDC)
if {$mode eq "repair"} {
  source $::env(TOP_DIR)/repair_constraints.tcl
} else {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
read_parasitics $parasitics

# Summarize setup and hold by corner
set out [open $report w]
puts $out "stage [file rootname [file tail $::env(ODB)]], mode $mode, wires from [file tail $parasitics]"
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts $out [format "%-5s %-4s worst %7.1f ps  total %9.1f ps" $name $corner $worst $total]
  }
}

# Count cells and area without fill, decaps, taps and the slices
set block [ord::get_db_block]
set cells 0
set buffers 0
set fast 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr fast
  }
}
puts $out [format "cells %d (buffers %d, SLVT %.1f%%), cell area %.0f um2" $cells $buffers \
  [expr {100.0 * $fast / $cells}] $area]
close $out

# Report the clock balance, the worst paths and the electrical limits
source $::env(TOP_DIR)/slice_clock.tcl
foreach corner {slow fast} {
  with_output_to_variable balance {report_slice_balance [slice_insertion_delay $::env([string toupper $corner]_LIBS)] $corner}
  set stream [open $report a]
  puts $stream $balance
  close $stream
}
report_clock_skew -digits 1 -corner slow >> $report
report_clock_skew -hold -digits 1 -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "report_stage: wrote $report"
