# Slice views for the top

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "write_views: rlu_slice at $corner into $out"

# Load one corner alone, so that its clock-to-output is not taken from another
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the constraints without port drivers and without a mode, which leaves scan_en and test_mode free. The one
# view serves the top in all four modes, so it must keep the scan paths that shift uses as well as the functional ones.
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing model
write_timing_model -library_name rlu_slice_$corner -cell_name rlu_slice $out/rlu_slice_$corner.lib
puts "write_views: wrote $out/rlu_slice_$corner.lib"

# Write the abstract once, with every layer in use blocked over the whole outline
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/rlu_slice.lef
  puts "write_views: wrote $out/rlu_slice.lef"
}
