# Top input slew ECO on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Time the input nets in func at SS on the routed wires
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The flow leaves the scan inputs' nets untouched. When their first loads stood in the spine, sign-off read one such
# load at 336 ps against the kit's 320 ps limit, where this session read 300 ps, so a load whose slew here passes 85%
# of the limit is moved to the row nearest its port. The buffers in the scan input rows beside the pins are expected
# to pass, and the ECO then leaves the database as it is.
set slew_limit 320.0
set slew_share 0.85

# Find the slow loads of the scan inputs
set moves {}
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew <= $slew_share * $slew_limit} {
      continue
    }
    puts [format "eco_slew: %s reads %.1f ps at %s, over %.0f%% of %.0f ps" [$bterm getName] $slew $name \
      [expr {100 * $slew_share}] $slew_limit]
    lappend moves [list $bterm [$iterm getInst]]
  }
}

# Leave the filled database as it is when every load is fast enough
if {![llength $moves]} {
  puts "eco_slew: no input load over the margin, $::env(ECO_ODB) left as it is"
  exit
}

# Hold every placed cell where it stands, so that only the moved loads find new places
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

# Move each slow load to the row nearest its port, at the port's x
set touched {}
foreach move $moves {
  lassign $move bterm inst
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_slew: no row under [$bterm getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $pin_x [[$best getBBox] yMin]
  puts "eco_slew: [$inst getName] moved to ([ord::dbu_to_microns $pin_x], [ord::dbu_to_microns [[$best getBBox] yMin]])"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of the moved loads
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Report the moved loads again on the new wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach move $moves {
  lassign $move bterm inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      puts [format "eco_slew: %s now reads %.1f ps" $name [get_property [get_pins $name] slew_max]]
    }
  }
}

# Fill the rows again and join the moved cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB)
puts "eco_slew: wrote $::env(ECO_ODB)"
