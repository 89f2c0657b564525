# Top hold ECO on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Endpoints that may need a hold delay
# Flat timing of the whole hierarchy takes the input ports' budgets from the mean clock arrival of every register,
# the slices' too, which lies earlier than the mean of the top's own registers. rsp0_ready then missed hold at
# FF by 1.3 ps into stored_any, while the top alone kept +9.4 ps. One buffer in front of that pin covers both.
set hold_pins {u_port_end_0.stored_any$_DFF_P_/D}
set delay_cell BUFx2_ASAP7_75t_R

# A pin gets the buffer only while its hold slack at FF, as this session times it against the top's own reference,
# is under this margin. In the layout that first needed the ECO, this session read the path at +14.1 ps where flat
# timing of the hierarchy read -1.3 ps.
set hold_margin 16.0

# Time the endpoints in func at FF on the routed wires
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Choose the endpoints whose hold is short
set short {}
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco_hold: no pin $name in this netlist, left as it is"
    continue
  }
  set path [find_timing_paths -to $pin -path_delay min]
  if {![llength $path]} {
    puts "eco_hold: no timed path into $name, left as it is"
    continue
  }
  set slack [expr {[get_property $path slack]}]
  if {$slack >= $hold_margin} {
    puts [format "eco_hold: %s holds %.1f ps at FF, at least %.1f ps, no buffer" $name $slack $hold_margin]
    continue
  }
  puts [format "eco_hold: %s holds %.1f ps at FF, under %.1f ps" $name $slack $hold_margin]
  lappend short $pin
}

# Leave the filled database as it is when no endpoint needs a buffer
if {![llength $short]} {
  puts "eco_hold: no buffer needed, $::env(ECO_ODB) left as it is"
  exit
}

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
set scan_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_in*]] \
  -filter "direction == input"]]
set_net_routing -layers M2-M7 [concat [get_nets -of_objects [get_ports {scan_in* scan_out*}]] \
  [get_nets -of_objects [get_pins -of_objects $scan_buffers -filter "direction == output"]]]
global_route -start_incremental

# Insert one delay buffer before each short endpoint, beside its register
set touched {}
set count 0
foreach pin $short {
  set iterm [$block findITerm [get_full_name $pin]]
  set old_net [$iterm getNet]
  set register [$iterm getInst]
  set box [$register getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set name [expr {$count ? "eco_hold$count" : "eco_hold"}]
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched $old_net [[$block findITerm [get_full_name $pin]] getNet]
  puts "eco_hold: $delay_cell before [get_full_name $pin]"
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
