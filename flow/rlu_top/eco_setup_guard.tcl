# Setup-critical pins for the top hold ECO

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

# Time the input paths at SS on the routed wires in func. MBIST only frees the collar select inside the slices, so
# the top's input paths are the same in mbist.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk csr_clk tck}} {
    lappend inputs $port
  }
}

# Collect every pin on an input path that keeps less than the guard at SS. A delay buffer costs about 27 ps there.
set guard_slack 40.0
set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
  -unique_paths_to_endpoint -slack_max $guard_slack]
set critical {}
foreach path $paths {
  foreach point [get_property $path points] {
    dict set critical [get_full_name [get_property $point pin]] 1
  }
}
puts "eco_setup_guard: [llength $paths] input paths under $guard_slack ps at SS in func"

# Write the pins, which the hold ECO keeps its buffers off
set stream [open $::env(ECO_GUARD) w]
puts $stream [lsort [dict keys $critical]]
close $stream
puts "eco_setup_guard: [dict size $critical] pins written to $::env(ECO_GUARD)"
