# Top power grid

# Block each slice's keep-out for placement and on the slices' layers, so that the grid and every later step stay
# out of it. This is the first step that sees the slices placed, and the keep-outs follow from their places.
source $::env(TOP_DIR)/keepouts.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {name box} [slice_keepouts] {
  odb::dbBlockage_create $block {*}$box
  foreach layer $::keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
  puts "pdn: keep-out of $name at [lmap value $box { ord::dbu_to_microns $value }] um blocked"
}

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump-aligned strap settings
source $::env(TOP_GRID_TCL)

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Rails and lower straps for the spine cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Keep the lower straps off the spine's horizontal tracks. Every M5 strap stacks a via onto each rail of its net, and
# the stacks cut M2 and M4 in the strap's gcell column, so VDD and VSS stand half a pitch apart rather than side by
# side. Two M6 pairs lie in the row halos at the spine's edges, where they cost no track among the spine's cells, and
# one in its middle, because with M6 at the edges alone the M5 straps dropped 1.3% in the middle rows.
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Carry the scan input rows at the die edges up to M7 through one M6 pair over each edge channel. The pitch spans
# the core, so the pair is drawn once at each edge.
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_edge_pitch -offset $m6_edge_offset

# M7 straps over the whole die, landing on the slices' M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35

# M8 and M9 mesh under the bumps
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $upper_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $upper_pitch \
  -offset $m9_offset -extend_to_boundary

# Join the layers
# Cut pitches above M6 keep the via arrays apart by the kit's cut spacing,
# which the default arrays of pdngen break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -macro -cells {rlu_slice} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Fail the grid if it puts a shape into a keep-out. The stock step calls pdngen after this file, so the check
# runs as pdngen returns.
source $::env(FLOW_DIR)/rlu_slice/keepout_shapes.tcl
proc check_keepout_grid {args} {
  dict for {name box} [slice_keepouts] {
    set found [keepout_shapes $box $::keepout_layers {rlu_slice}]
    if {[llength $found]} {
      error "pdn: [llength $found] shapes in the keep-out of $name, such as [join [lrange $found 0 3] {, }]"
    }
  }
  puts "pdn: no grid shape in a slice keep-out on $::keepout_layers"
}
trace add execution pdngen leave check_keepout_grid
