# Worst paths into the endpoints that revision B changes

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PATH_SDC)
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set delay [expr {$::env(PATH_CORNER) eq "FF" ? "min" : "max"}]
set endpoints [get_pins $::env(PATH_ENDPOINTS)]
set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1]
if {[llength $paths] == 0} {
  error "eco_revb_paths: no path into [llength $endpoints] endpoints"
}
set path [lindex $paths 0]
set out [open $::env(PATH_REPORT) w]
puts $out "eco_revb_paths: $::env(PATH_LABEL) $::env(PATH_CORNER) [expr {$delay eq "max" ? "setup" : "hold"}]\
  [format %.1f [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]]\
  to [get_full_name [get_property $path endpoint]], over [llength $endpoints] endpoints"
close $out
report_checks -to $endpoints -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  >> $::env(PATH_REPORT)
puts [exec head -1 $::env(PATH_REPORT)]
