# Setup guard of the top hold ECO

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

# Time the routed top at SS in func. MBIST only frees the collar select inside the slices, so the top's paths are
# the same in mbist.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# After the hold ECO, fail if any path misses setup
if {[info exists ::env(ECO_GUARD_CHECK)]} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco_setup_guard: worst setup slack %.1f ps at SS in func after the hold ECO" $worst]
  if {$worst < 0} {
    report_checks -path_delay max -group_path_count 5 -format end
    error "eco_setup_guard: the hold ECO left setup short"
  }
  exit
}

# List every signal pin whose worst path keeps less than the guard at SS. A delay buffer costs about 27 ps there.
set guard_slack 40.0
set critical {}
foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $guard_slack} {
    lappend critical [get_full_name $pin]
  }
}

# Write the pins, which the hold ECO keeps its buffers off
set stream [open $::env(ECO_GUARD) w]
puts $stream [lsort $critical]
close $stream
puts "eco_setup_guard: [llength $critical] pins under $guard_slack ps at SS written to $::env(ECO_GUARD)"
