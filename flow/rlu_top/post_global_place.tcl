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

# Return the input buffers of the spine's end pins to their pins, for detailed placement to settle beside them. A
# pin's timing model lumps its net into one capacitance, so a long net from pin to buffer reads hold optimistic in
# the model. Timing-driven placement drew these buffers to the inner edges of the port ends' regions, 60 to 90 um
# from their pins, once the scan inputs' paths no longer led its weights, and the model then read hold at those
# ports up to 7.6 ps optimistic.
set core [$block getCoreArea]
set returned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin xMin] == [[$block getDieArea] xMin]} {
    set x [$core xMin]
  } elseif {[$pin xMax] == [[$block getDieArea] xMax]} {
    set x [expr {[$core xMax] - 1000}]
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(TOP_PORT_BUFFER) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation $x [$pin yMin]
      incr returned
    }
  }
}
puts "post_global_place: $returned input port buffers returned to their pins at the spine's ends"

source $::env(TOP_DIR)/scan_stitch.tcl
