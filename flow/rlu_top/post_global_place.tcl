# Top global placement hook

# Release the port ends' regions once global placement has held them at the ends of the spine. Left in place, they
# would keep every clock, repair and hold buffer of the port ends' nets outside, at the regions' inner edges.
set block [ord::get_db_block]
unset_dont_touch [get_cells [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(TOP_PORT_BUFFER) ? [$inst getName] : [continue]}
}]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "post_global_place: port-end regions released"

source $::env(TOP_DIR)/scan_stitch.tcl
