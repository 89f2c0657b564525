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

# Write the abstract once, with every layer in use blocked over the whole outline but the slices' keep-outs,
# which stay open on the slices' layers for the monitors
if {[info exists ::env(VIEW_LEF)]} {
  set flow_dir [file dirname [file dirname [file normalize [info script]]]]
  source [file join $flow_dir rlu_top keepouts.tcl]
  source [file join $flow_dir rlu_slice keepout_shapes.tcl]

  # Refuse a layout that has a shape of its own in a keep-out
  set die [[ord::get_db_block] getDieArea]
  set boxes {}
  dict for {name box} [slice_keepouts] {
    set found [keepout_shapes $box $::keepout_layers {rlu_slice}]
    if {[llength $found]} {
      error "write_views: [llength $found] shapes in the keep-out of $name, such as [join [lrange $found 0 3] {, }]"
    }
    lassign $box x0 y0 x1 y1
    lappend boxes --box {*}[lmap value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
      [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]] { ord::dbu_to_microns $value }]
  }
  puts "write_views: no instance, pin or wire in the [dict size [slice_keepouts]] keep-outs on $::keepout_layers"

  write_abstract_lef -bloat_occupied_layers $out/rlu_top.lef
  exec python3 [file join $flow_dir rlu_slice open_keepouts.py] $out/rlu_top.lef --macro rlu_top {*}$boxes \
    --keep M7 M8 M9 >@ stdout
  puts "write_views: wrote $out/rlu_top.lef"
}
