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

# Write the abstract once, with every layer in use blocked over the outline but the keep-out
if {[info exists ::env(VIEW_LEF)]} {
  set flow_dir [file dirname [file normalize [info script]]]
  source [file join $flow_dir keepout_shapes.tcl]

  # Find the keep-out as the box that the layout obstructs on M1 to M6
  set layers {M1 M2 M3 M4 M5 M6}
  set obstructed {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set shape [$obstruction getBBox]
    dict lappend obstructed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
      [[$shape getTechLayer] getName]
  }
  set keepouts {}
  dict for {box names} $obstructed {
    set open [lmap name $layers { if {$name in $names} continue; set name }]
    if {![llength $open]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    error "write_views: [llength $keepouts] boxes obstructed on M1 to M6, one keep-out expected"
  }
  set box [lindex $keepouts 0]
  set microns [lmap value $box { ord::dbu_to_microns $value }]
  puts "write_views: keep-out $microns um"

  # Refuse a layout that has any shape of its own in the keep-out
  set found [keepout_shapes $box $layers]
  if {[llength $found]} {
    error "write_views: [llength $found] shapes in the keep-out on M1 to M6, such as [join [lrange $found 0 3] {, }]"
  }
  puts "write_views: no instance, pin or wire in the keep-out on M1 to M6"

  write_abstract_lef -bloat_occupied_layers $out/rlu_slice.lef
  exec python3 [file join $flow_dir open_keepouts.py] $out/rlu_slice.lef --macro rlu_slice --box {*}$microns >@ stdout
  puts "write_views: wrote $out/rlu_slice.lef"
}
