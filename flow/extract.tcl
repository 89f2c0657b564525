# Parasitics of a final layout

puts "extract: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistances, which the kit's technology LEF leaves out. Sign-off extracts
# with them, and without them the extraction differs from its own.
set cuts 0
set rc [open $::env(EXTRACT_RC)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {!$cuts} {
  error "extract: no via resistance found in $::env(EXTRACT_RC)"
}
puts "extract: $cuts cut layers given their via resistance"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
