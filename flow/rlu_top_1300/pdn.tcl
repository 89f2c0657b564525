# Top power grid with monitor corridors

# Block each slice's monitor corridor, from its keep-out to the nearest die edge, for placement and on the corridor
# layers ahead of the grid, so that no cell or wire of the top is ever placed in it
source $::env(TOP_DIR)/keepouts.tcl
source $::env(TOP_DIR)/corridors.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {name corridor} [slice_corridors] {
  lassign $corridor side box
  odb::dbBlockage_create $block {*}$box
  foreach layer $::env(MONITOR_CORRIDOR_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
  puts "pdn: corridor of $name to the $side edge at [lmap value $box { ord::dbu_to_microns $value }] um blocked\
    on $::env(MONITOR_CORRIDOR_LAYERS)"
}

# Build the grid of the 1.2 GHz grade
source $::env(TOP_DIR)/pdn.tcl

# Fail the grid if it puts a shape into a corridor, then write the corridors and the straps over each keep-out for
# the abstract. The stock step calls pdngen after this file, so both run as pdngen returns.
proc check_corridor_grid {args} {
  dict for {name corridor} [slice_corridors] {
    lassign $corridor side box
    set found [keepout_shapes $box $::env(MONITOR_CORRIDOR_LAYERS) {rlu_slice}]
    if {[llength $found]} {
      error "pdn: [llength $found] shapes in the corridor of $name, such as [join [lrange $found 0 3] {, }]"
    }
  }
  puts "pdn: no grid shape in a corridor on $::env(MONITOR_CORRIDOR_LAYERS)"
  write_monitor_access $::env(RESULTS_DIR)/monitor_access.json $::env(MONITOR_CORRIDOR_LAYERS) \
    $::env(MONITOR_SUPPLY_LAYER) pdn
}
trace add execution pdngen leave check_corridor_grid
