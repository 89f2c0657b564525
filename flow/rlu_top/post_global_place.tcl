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

# Keep repair off the scan inputs' nets. Their pins stand on the die edge beyond the slices, and the rows of the spine
# are the only place for repeaters, so the repeaters that repair put on these nets stood in a row at the spine and
# only added their delays, 60 ps beyond the slices' setup in func.
set scan_nets {}
foreach port [get_ports scan_in*] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  lappend scan_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(TOP_PORT_BUFFER)} {
      lappend scan_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
}
set_dont_touch [get_nets $scan_nets]
puts "post_global_place: [llength $scan_nets] scan input nets left as they are"
