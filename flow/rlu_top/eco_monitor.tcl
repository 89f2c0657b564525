# Monitor access ECO on the top's final database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir rlu_top keepouts.tcl]
source [file join $flow_dir rlu_slice keepout_shapes.tcl]
source [file join $flow_dir rlu_top corridors.tcl]
set layers $::env(MONITOR_CORRIDOR_LAYERS)
set supply_layer $::env(MONITOR_SUPPLY_LAYER)

# Time the scan paths, the only ones that the rerouted nets carry
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Find the nets with a shape in a corridor. A cell, a pin or a supply shape there would need a change that this ECO
# does not make, so it stops the ECO.
set crossing {}
set corridors [slice_corridors]
dict for {name corridor} $corridors {
  lassign $corridor side box
  set found [keepout_shapes $box $layers {rlu_slice}]
  set nets {}
  foreach item $found {
    if {[lindex $item 0] ne "net"} {
      error "eco_monitor: $item lies in the corridor of $name, which the ECO cannot free without moving it"
    }
    lappend nets [lindex $item 1]
  }
  set nets [lsort -unique $nets]
  puts "eco_monitor: corridor of $name to the $side edge at [lmap value $box { ord::dbu_to_microns $value }] um,\
    [llength $nets] nets on $layers: $nets"
  lappend crossing {*}$nets
}
set crossing [lsort -unique $crossing]

# Block the corridors on their layers, so that the router keeps every wire and its spacing out of them
dict for {name corridor} $corridors {
  lassign $corridor side box
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}

# Route the crossing nets again, with M7 open to them as it was to every scan net in the flow
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name $crossing {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
puts "eco_monitor: [llength $crossing] nets routed again: $crossing"

# Refuse a route that still enters a corridor, or that enters a keep-out, which stays blocked on M1 to M6
set keepouts [slice_keepouts]
dict for {name corridor} $corridors {
  lassign $corridor side box
  set found [keepout_shapes $box $layers {rlu_slice}]
  if {[llength $found]} {
    error "eco_monitor: [llength $found] shapes left in the corridor of $name, such as [lrange $found 0 3]"
  }
  set found [keepout_shapes [dict get $keepouts $name] $::keepout_layers {rlu_slice}]
  if {[llength $found]} {
    error "eco_monitor: [llength $found] shapes in the keep-out of $name, such as [lrange $found 0 3]"
  }
}
puts "eco_monitor: no shape of the block in the [dict size $corridors] corridors on $layers\
  or in the keep-outs on $::keepout_layers"

# Write the corridors and the supply straps over each keep-out for the abstract
write_monitor_access $::env(ECO_ACCESS) $layers $supply_layer eco_monitor

# Write the netlist without the cells that have no function, fill and taps, as the flow's final step does
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
      || ([get_lib_cells -quiet */[$master getName]] eq "" && 1 ni $signals)} {
    lappend physical [$master getName]
  }
}
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v -remove_cells [lsort -unique $physical]
puts "eco_monitor: wrote $::env(ECO_OUT).odb, .def and .v"
