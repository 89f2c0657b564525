# Top hold ECO on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Endpoints that get a hold delay
# Flat timing of the whole hierarchy takes the input ports' budgets from the mean clock arrival of every register,
# the slices' too, which lies earlier than the mean of the top's own registers. rsp0_ready then missed hold at
# FF by 1.3 ps into stored_any, while the top alone keeps +9.4 ps. One buffer in front of that pin covers both.
set hold_pins {u_port_end_0.stored_any$_DFF_P_/D}
set delay_cell BUFx2_ASAP7_75t_R

# Hold every placed cell where it stands, so that only the new buffers move into place
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Route the same layers as the flow
set_routing_layers -signal M2-M6 -clock M4-M7
set_net_routing -layers M2-M7 [get_nets -of_objects [get_ports {scan_in* scan_out*}]]
global_route -start_incremental

# Insert one delay buffer before each endpoint, beside its register
set touched {}
foreach name $hold_pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "eco_hold: found [llength $pin] pins named $name"
  }
  set iterm [$block findITerm [get_full_name $pin]]
  set old_net [$iterm getNet]
  set register [$iterm getInst]
  set box [$register getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  lappend touched $old_net [[$block findITerm [get_full_name $pin]] getNet]
  puts "eco_hold: $delay_cell before $name"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute the nets whose pins changed
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB)
puts "eco_hold: wrote $::env(ECO_ODB)"
