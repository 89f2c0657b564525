# Top views for chip integration

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "write_views: rlu_top at $corner into $out"

# Load one corner alone, with the slice's view of that corner, so that no clock-to-output comes from another
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the constraints without port drivers and without a mode, which leaves scan_en and test mode free, so that
# the one view keeps the scan paths as well as the functional ones
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the loads set by the constraints are timed wrongly until then
read_spef $::env(SPEF)

# Write the timing model
write_timing_model -library_name rlu_top_$corner -cell_name rlu_top $out/rlu_top_$corner.lib
puts "write_views: wrote $out/rlu_top_$corner.lib"

# Write the abstract once, with every layer in use blocked over the whole outline
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/rlu_top.lef
  puts "write_views: wrote $out/rlu_top.lef"
}
