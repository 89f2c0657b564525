# Revision C ECO on a released database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco_revc: $text"
  puts $::report $text
  flush $::report
}

# Take out the fill, which holds every free site, and remember it
set fill_masters $::env(ECO_FILL_CELLS)
set fill_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lassign [$inst getLocation] x y
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
note "fill before: [dict size $fill_before] cells"

# Apply the patch: new drivers, swept gates, new gates and nets
set cells_before [llength [$block getInsts]]
source $::env(ECO_PATCH)
note "patch: [llength $::eco_new_cells] cells added, [expr {$cells_before + [llength $::eco_new_cells] - [llength [$block getInsts]]}] removed"

# Start each new cell at the mean of the cells that it connects to, first those next to released cells, then those
# next to new cells already started
set started {}
set waiting $::eco_new_cells
while {[llength $waiting]} {
  set next {}
  set progress 0
  foreach name $waiting {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        set owner_name [$owner getName]
        if {$owner_name eq $name} {
          continue
        }
        if {[string match revc_* $owner_name] ? ![dict exists $started $owner_name] : ![$owner isPlaced]} {
          continue
        }
        set box [$owner getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend next $name
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set started $name 1
    incr progress
  }
  if {$progress == 0} {
    error "eco_revc: [llength $next] new cells connect to no placed cell, such as [lindex $next 0]"
  }
  set waiting $next
}

# Move each new cell to the mean of every cell that it connects to on nets of at most 16 pins, new ones included, a
# few times over. A copied gate that was started beside the far driver of a shared net is then pulled towards the
# new gates that it feeds, and a net such as the core reset, which reaches across the die, pulls on nothing.
set spread_passes [expr {[info exists ::env(ECO_SPREAD)] ? $::env(ECO_SPREAD) : 0}]
for {set pass 0} {$pass < $spread_passes} {incr pass} {
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {[$owner getName] eq $name || ![$owner isPlaced]} {
          continue
        }
        set box [$owner getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
note "spread passes over the new cells: $spread_passes"

# Lock every released cell, so that detailed placement moves only the new ones
set held {}
foreach inst [$block getInsts] {
  if {[string match revc_* [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set held [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

# Record where and what every released cell is, to hold repair and legalization to it
proc released_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set released_places {}
dict for {name status} $held {
  dict set released_places $name [released_place [$block findInst $name]]
}
check_placement

# Connect the new cells' supplies
global_connect

# Time the layout in the flow's mode, in which the constraints leave the test controls free at the at-speed period
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Hold test mode off, as every at-speed mode of sign-off does. The new cells of the MBIST sequencer take the core
# reset, which passes the scan bypass of the reset synchronizer, and repair would otherwise spend cells on paths from
# the TAP's test mode register that are static at speed and have 10 ns in shift and capture.
if {[info exists test_mode_pin]} {
  set_case_analysis [expr {[get_property $test_mode_pin lib_pin_name] eq "QN"}] $test_mode_pin
} else {
  set_case_analysis 0 [get_ports test_mode]
}
source $::env(ECO_RC)
estimate_parasitics -placement
set new_pins [get_pins -quiet -of_objects [get_cells revc_*]]
report_checks -through $new_pins -path_delay max -format full_clock_expanded -digits 1 > $::env(ECO_REPORT).before_repair
note "worst setup through the new cells before repair: [format %.1f [get_property [lindex [find_timing_paths -through $new_pins -path_delay max] 0] slack]] ps"

# Lay the new cells of each failing path evenly on the line between the released pins at its ends, worst path first,
# and leave a cell where the first path that reaches it puts it. Spreading pulls a copied gate towards every net that
# it meets, so a chain of gates with far side inputs can zigzag across the spine, which no repair of sizes and buffers
# wins back. A level that asks for it gets this before repair.
proc pin_place {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

if {[info exists ::env(ECO_STRAIGHTEN)] && $::env(ECO_STRAIGHTEN)} {
  set laid {}
  set paths [find_timing_paths -through $new_pins -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach path $paths {
    # Collect the cells in path order, each with the place of the pin where the path meets it
    set cells {}
    set places {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set slash [string last / $name]
      set cell [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
      if {[llength $cells] && [lindex $cells end] eq $cell && $cell ne ""} {
        continue
      }
      lappend cells $cell
      lappend places [pin_place $pin]
    }

    # Released cells, ports and new cells already laid are the anchors
    set anchors {}
    for {set index 0} {$index < [llength $cells]} {incr index} {
      set cell [lindex $cells $index]
      if {![string match revc_* $cell] || [dict exists $laid $cell]} {
        lappend anchors $index
      }
    }
    foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
      if {$to - $from < 2} {
        continue
      }
      lassign [lindex $places $from] x0 y0
      lassign [lindex $places $to] x1 y1
      for {set index [expr {$from + 1}]} {$index < $to} {incr index} {
        set share [expr {double($index - $from) / ($to - $from)}]
        set inst [$block findInst [lindex $cells $index]]
        $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        dict set laid [lindex $cells $index] 1
      }
    }
  }
  note "straightened paths: [llength $paths] failing paths, [dict size $laid] new cells laid on them"

  # Legalize the new cells again with every released cell locked
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  dict for {name place} $released_places {
    if {[released_place [$block findInst $name]] ne $place} {
      error "eco_revc: legalization moved released cell $name"
    }
  }
  check_placement
  estimate_parasitics -placement
  note "worst setup through the new cells once straightened: [format %.1f [get_property [lindex [find_timing_paths -through $new_pins -path_delay max] 0] slack]] ps"
}

# Size, buffer and swap only the new cells and their nets. Every released cell and every other net is held, so that
# repair cannot reach beyond the change. The released cells on these paths were sized and moved to fast cells by
# the flow's repair, while the new ones come from synthesis at its own sizes.
set released_cells {}
foreach cell [get_cells *] {
  if {![string match revc_* [get_name $cell]]} {
    lappend released_cells $cell
  }
}
set open_nets [concat $::eco_touched_nets]
set held_nets {}
foreach net [get_nets *] {
  if {[get_name $net] ni $open_nets} {
    lappend held_nets $net
  }
}
set_dont_use $::env(ECO_DONT_USE)
set_dont_touch $released_cells
set_dont_touch $held_nets
set cells_before_repair [llength [$block getInsts]]
set names_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set names_before_repair [$inst getName] 1
}
# Leave the margins that the level asks for, since the repair sees placement's wire estimates, not the routes
set design_margins {}
foreach {variable option} {ECO_SLEW_MARGIN -slew_margin ECO_CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)]} {
    lappend design_margins $option $::env($variable)
  }
}
repair_design {*}$design_margins
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch $released_cells
unset_dont_touch $held_nets

# Give every cell that repair added the ECO's prefix, and place it with the released cells locked
set repair_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $names_before_repair $name]} {
    $inst rename revc_repair_[incr repair_added]
    lappend ::eco_new_cells [$inst getName]
  }
}
note "repair: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added, $repair_added renamed"

# Drop from the list the new cells that repair removed again
set kept {}
foreach name $::eco_new_cells {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
note "new cells that repair removed: [expr {[llength $::eco_new_cells] - [llength $kept]}]"
set ::eco_new_cells $kept

# Put back any released cell that repair moved, since the ECO may move none, then lock them all for legalization
set put_back 0
dict for {name place} $released_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[released_place $inst] ne $place} {
    lassign $place x y orient master
    $inst setLocation $x $y
    $inst setOrient $orient
    incr put_back
  }
  $inst setPlacementStatus LOCKED
}
note "released cells that repair had moved, put back: $put_back"
detailed_placement
set changed {}
dict for {name status} $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
    if {[released_place $inst] ne [dict get $released_places $name]} {
      lappend changed "$name ([dict get $released_places $name] to [released_place $inst])"
    }
  }
}
if {[llength $changed]} {
  error "eco_revc: [llength $changed] released cells changed place or size, such as [lindex $changed 0]"
}
check_placement
estimate_parasitics -placement
set new_pins [get_pins -quiet -of_objects [get_cells revc_*]]
report_checks -through $new_pins -path_delay max -format full_clock_expanded -digits 1 > $::env(ECO_REPORT).after_repair
note "worst setup through the new cells after repair: [format %.1f [get_property [lindex [find_timing_paths -through $new_pins -path_delay max] 0] slack]] ps"
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  note "cell $name [[$inst getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
global_connect

# Route again the nets whose pins changed, with the layers of the level's layout
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental
set rerouted 0
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
note "global route: $rerouted nets routed again"
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires, as the flow does after detailed routing
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  incr round
}
if {[check_antennas]} {
  error "eco_revc: antenna violations left after $round rounds of repair"
}
note "antenna repair rounds: $round"

# Repair the new cells once more on the routed wires, with the level's margins, for a level that asks for it. Only new
# cells are sized, buffered and legalized, and the nets whose pins changed are routed again.
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR)} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set new_pins [get_pins -quiet -of_objects [get_cells revc_*]]
  note "worst setup through the new cells on the routed wires: [format %.1f [get_property [lindex [find_timing_paths -through $new_pins -path_delay max] 0] slack]] ps"

  # Free test mode while slew and load are read and repaired. Under its case analysis the sequencer's copy of the
  # reset bypass has constant inputs, whose slew is left untimed, while sign-off's electrical check times them.
  if {[info exists test_mode_pin]} {
    unset_case_analysis $test_mode_pin
  } else {
    unset_case_analysis [get_ports test_mode]
  }
  report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORT).routed_limits
  set stream [open $::env(ECO_REPORT).routed_limits]
  note "pins over a slew or load limit on the routed wires: [regexp -all {VIOLATED} [read $stream]]"
  close $stream

  # Remember each new cell's master and place, so that the nets of the cells that change are routed again
  set new_before {}
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    dict set new_before $name [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set names_before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set names_before_repair [$inst getName] 1
  }
  set released_cells {}
  foreach cell [get_cells *] {
    if {![string match revc_* [get_name $cell]]} {
      lappend released_cells $cell
    }
  }
  set open_nets {}
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells revc_*]]] {
    dict set open_nets [get_name $net] 1
  }
  set held_nets {}
  foreach net [get_nets *] {
    if {![dict exists $open_nets [get_name $net]]} {
      lappend held_nets $net
    }
  }
  set_dont_touch $released_cells
  set_dont_touch $held_nets
  repair_design {*}$design_margins
  if {[info exists test_mode_pin]} {
    set_case_analysis [expr {[get_property $test_mode_pin lib_pin_name] eq "QN"}] $test_mode_pin
  } else {
    set_case_analysis 0 [get_ports test_mode]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_dont_touch $released_cells
  unset_dont_touch $held_nets

  # Name the added cells as the ECO's, and legalize the new cells with every released cell locked
  set routed_added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before_repair $name]} {
      $inst rename revc_routed_[incr routed_added]
      lappend ::eco_new_cells [$inst getName]
    }
  }
  set kept {}
  foreach name $::eco_new_cells {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set ::eco_new_cells $kept
  dict for {name status} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
      if {[released_place $inst] ne [dict get $released_places $name]} {
        error "eco_revc: the routed repair changed released cell $name"
      }
    }
  }
  check_placement
  global_connect

  # Route again every net of a new cell that was added, moved or resized
  set changed_nets {}
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $new_before $name] && [dict get $new_before $name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  global_route -start_incremental
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$name ni $::eco_touched_nets} {
      lappend ::eco_touched_nets $name
    }
  }
  global_route -end_incremental
  note "routed repair: $routed_added cells added, [dict size $changed_nets] nets routed again"
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
    incr round
  }
  if {[check_antennas]} {
    error "eco_revc: antenna violations left after $round rounds of repair on the routed repair's wires"
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  note "worst setup through the new cells after the routed repair: [format %.1f [get_property [lindex [find_timing_paths -through [get_pins -quiet -of_objects [get_cells revc_*]] -path_delay max] 0] slack]] ps"
}

# Fill again and compare with the released fill
filler_placement $fill_masters
check_placement
global_connect
set fill_after {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lassign [$inst getLocation] x y
    dict set fill_after [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
set fill_removed {}
dict for {name place} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $place} {
    lappend fill_removed $name
  }
}
set fill_added {}
dict for {name place} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $place} {
    lappend fill_added $name
  }
}
note "fill after: [dict size $fill_after] cells, [llength $fill_removed] released fill cells gone or changed,\
  [llength $fill_added] new or changed"
puts $report "fill_removed $fill_removed"
puts $report "fill_added $fill_added"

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
note "wrote $::env(ECO_OUT).odb, .def and .v"
close $report
