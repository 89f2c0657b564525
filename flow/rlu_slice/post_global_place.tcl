# Slice global placement hook

source $::env(SLICE_DIR)/scan_stitch.tcl

# Drop the density caps at the macro pins, which served the placer only: legalization
# counts the end caps under them as misplaced
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "post_global_place: $dropped density caps dropped"
