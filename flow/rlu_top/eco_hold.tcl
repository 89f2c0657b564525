# Top hold ECO on the routed database

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Time the endpoints at FF on the routed wires, in func for the data inputs, or in shift for the core reset, whose
# removal checks only the scan modes time
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "eco_hold: unknown mode $mode"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Flat timing of the whole hierarchy takes the input ports' budgets from the mean clock arrival of every register,
# the slices' too, which lies earlier than the mean of the top's own registers. On the layout of T20 it read hold at
# FF on the core clock's input paths 14.9 ps below this session at port 1 (req1_data[92] into
# u_port_end_1.spine_request, -0.9 ps against +14.0 ps) and 16.8 ps below it at port 0 (req0_data[15], +3.2 ps
# against +20.0 ps). A register that such a path reaches gets one buffer in front of its data pin while this session
# reads the path under the margin, which leaves about 6 ps in flat timing. A grade whose slices are clocked further
# ahead of the top's registers gives its own margin.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 23.0}]
set delay_cell BUFx2_ASAP7_75t_R

# The same mean arrival moves the core reset's budget. In shift and capture rst_n's removal check at the core reset
# synchronizer is timed, and on the 52 um spine flat timing read it at -1.1 ps at FF where sign-off of the top alone
# read it within the margin, so the shift pass gives the same buffer to each register whose clear or preset rst_n
# reaches under the margin.
if {$mode eq "func"} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk csr_clk tck}} {
      lappend inputs $port
    }
  }
  set register_pins {D}
  set prefix eco_hold
} else {
  set inputs [get_ports rst_n]
  set register_pins {RESETN SETN}
  set prefix eco_hold_reset
}

# Choose the registers whose input paths hold short
set short {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set clock [get_full_name [get_property $path endpoint_clock]]
  set library_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {$clock ne "clk" || ![get_property $library_cell is_sequential] ||
      [get_property $pin lib_pin_name] ni $register_pins} {
    continue
  }
  set slack [get_property $path slack]
  puts [format "eco_hold: %s holds %.1f ps at FF in %s from %s, under %.1f ps" [get_full_name $pin] $slack $mode \
    [get_full_name [get_property $path startpoint]] $hold_margin]
  lappend short $pin
}
set short [lsort -unique $short]
puts "eco_hold: [llength $short] registers under $hold_margin ps in $mode"

# Read the setup-critical pins that a guard file lists, which the buffers must keep off
if {[info exists ::env(ECO_GUARD)]} {
  set stream [open $::env(ECO_GUARD)]
  set guarded {}
  foreach name [read $stream] {
    dict set guarded $name 1
  }
  close $stream
  puts "eco_hold: [dict size $guarded] setup-critical pins to keep off"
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

# Insert one delay buffer before a pin, beside its cell
set touched {}
set count 0
proc insert_delay {pin} {
  global block prefix count delay_cell touched
  set iterm [$block findITerm [get_full_name $pin]]
  set old_net [$iterm getNet]
  set register [$iterm getInst]
  set box [$register getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set name [expr {$count ? "$prefix$count" : $prefix}]
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched $old_net [[$block findITerm [get_full_name $pin]] getNet]
  puts "eco_hold: $delay_cell before [get_full_name $pin]"
}

# Give each short endpoint one buffer before its register, or with a guard, buffer its worst short input path at
# the pin nearest the register that no setup-critical path passes, and repeat until every input path to the register
# holds the margin. A register whose short path is critical all through keeps no buffer while it holds the floor,
# which covers flat timing's earlier reference (up to 16.8 ps), and stops the ECO otherwise.
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 17.0}]
if {![info exists guarded]} {
  foreach pin $short {
    insert_delay $pin
  }
} else {
  foreach pin $short {
    set name [get_full_name $pin]
    for {set round 0} {1} {incr round} {
      set path [find_timing_paths -from $inputs -to $pin -path_delay min -group_path_count 1]
      set slack [get_property $path slack]
      if {$slack >= $hold_margin} {
        puts [format "eco_hold: %s holds %.1f ps from %s after %d buffers" $name $slack \
          [get_full_name [get_property $path startpoint]] $round]
        break
      }
      set load {}
      foreach point [lreverse [get_property $path points]] {
        set candidate [get_property $point pin]
        set candidate_name [get_full_name $candidate]
        if {[string first / $candidate_name] >= 0 && [get_property $candidate direction] eq "input" &&
            ![dict exists $guarded $candidate_name]} {
          set load $candidate
          break
        }
      }
      if {$load eq {} && $slack >= $hold_floor} {
        puts [format "eco_hold: %s holds %.1f ps on a setup-critical path with no free pin, so it keeps no buffer" \
          $name $slack]
        break
      }
      if {$load eq {} || $round == 4} {
        error [format "eco_hold: %s holds %.1f ps from %s, and the guard leaves it no buffer" $name $slack \
          [get_full_name [get_property $path startpoint]]]
      }
      insert_delay $load
    }
  }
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
