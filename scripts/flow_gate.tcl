# Flow gate of the placed slice

set failures 0

# Print one item
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    set word PASS
  } else {
    set word FAIL
    incr failures
  }
  puts [format "flow_gate: %s %-13s %s" $word $item $detail]
}

# Stop on a gate that cannot run
proc give_up {item message} {
  verdict $item 0 "cannot run: $message"
  puts "flow_gate: FAIL in mode $::mode"
  exit 1
}

# Show the first few names of a list
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

# Check the settings
set mode unknown
foreach name {SIGNOFF_MODE FLOW_GATE_DEF FLOW_GATE_LEFS FLOW_GATE_LIBS FLOW_GATE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up setup "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)
puts "flow_gate: mode $mode, layout $::env(FLOW_GATE_DEF), constraints $::env(FLOW_GATE_SDC)"

# Read the kit views and the placed layout
if {[catch {
  foreach lef $::env(FLOW_GATE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_GATE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(FLOW_GATE_DEF)
} message]} {
  give_up read $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up read "no design in $::env(FLOW_GATE_DEF)"
}

# Watch the object queries written in the constraints
# Each pattern is looked up alone, because a list with one stale name among good ones still returns objects.
# Queries from inside procedures (the port budget helper) are not the constraints' own and are left alone.
set queries 0
set unmatched {}
set query_options {-filter -of_objects -hsc}
proc watch_query {command arguments} {
  global queries unmatched query_options
  set found [::sta::$command {*}$arguments]
  if {[info level] != 2} {
    return $found
  }
  incr queries
  set options {}
  set patterns {}
  set of_objects 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in $query_options} {
      lappend options $argument [lindex $arguments [incr index]]
      set of_objects [expr {$of_objects || $argument eq "-of_objects"}]
    } elseif {[string match -* $argument]} {
      if {$argument ne "-quiet"} {
        lappend options $argument
      }
    } else {
      lappend patterns {*}$argument
    }
  }
  if {$of_objects} {
    if {![llength $found]} {
      lappend unmatched "$command -of_objects"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::sta::$command -quiet {*}$options $pattern]]} {
      lappend unmatched "$command $pattern"
    }
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  proc ::$command {args} "watch_query $command \$args"
}

# Read the constraints in this mode, keeping the timer's messages
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FLOW_GATE_SDC)} read_message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
  give_up sdc $read_message
}

# Check that every name in the constraints found an object
set missing [regexp -all -inline -line {^.*not found.*$} $messages]
if {$queries == 0} {
  verdict sdc_objects 0 "no object query was seen while reading, so unmatched names cannot be told"
} elseif {[llength $unmatched] || [llength $missing]} {
  verdict sdc_objects 0 "matched nothing: [some [concat $unmatched $missing]]"
} else {
  verdict sdc_objects 1 "$queries queries, each name matched"
}

# Check that every endpoint is constrained
# The arguments select every check of check_setup: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops and generated clocks.
if {[catch {sta::check_timing_cmd 1 1 1 1 1 1 1} problems]} {
  verdict unconstrained 0 "cannot run: $problems"
  set problems {}
} else {
  set endpoints [sta::endpoint_count]
  set loose {}
  set others {}
  foreach problem $problems {
    puts "flow_gate: check_setup: [lindex $problem 0]"
    foreach object [lrange $problem 1 end] {
      puts "  $object"
    }
    if {[string match -nocase *unconstrained* [lindex $problem 0]]} {
      lappend loose {*}[lrange $problem 1 end]
    } else {
      lappend others [lindex $problem 0]
    }
  }
  if {$endpoints == 0} {
    verdict unconstrained 0 "the timer found no endpoint"
  } elseif {[llength $loose]} {
    verdict unconstrained 0 "[llength $loose] of $endpoints endpoints unconstrained: [some $loose]"
  } else {
    verdict unconstrained 1 "$endpoints endpoints, none unconstrained"
  }
  verdict check_setup [expr {![llength $others]}] \
    [expr {[llength $others] ? [some $others] : "no missing delay, clock, loop or generated clock"}]
}

# Check each macro against the core, the site grid and its neighbours
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set rows [$block getRows]
if {![llength $rows]} {
  give_up macros "the layout has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard_blockages [$blockage getBBox]
  }
}
proc overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}
set faults {}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend faults "$name is off the site grid"
  }
  foreach blockage $hard_blockages {
    if {[overlap $box $blockage]} {
      lappend faults "$name overlaps a placement blockage"
    }
  }
  foreach {other other_box} $boxes {
    if {[overlap $box $other_box]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {![llength $macros]} {
  verdict macros 0 "the layout has no macro to judge"
} elseif {[llength $faults]} {
  verdict macros 0 [some $faults]
} else {
  verdict macros 1 "[llength $macros] macros inside the core, on the site grid, apart"
}

# Run the placement checker
if {[catch {check_placement -verbose} message]} {
  verdict placement 0 $message
} else {
  verdict placement 1 "check_placement clean"
}

# Check every supply pin of every instance
set supply_pins 0
set loose_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$supply_pins == 0} {
  verdict supply_pins 0 "no supply pin found, so none can be judged"
} elseif {[llength $loose_pins]} {
  verdict supply_pins 0 "[llength $loose_pins] of $supply_pins off VDD and VSS: [some $loose_pins]"
} else {
  verdict supply_pins 1 "$supply_pins supply pins on VDD and VSS"
}

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || $result != 1} {
    verdict power_grid 0 "$net: $result"
  } else {
    verdict power_grid 1 "$net connected"
  }
}

if {$failures} {
  puts "flow_gate: FAIL in mode $mode, $failures items"
  exit 1
}
puts "flow_gate: PASS in mode $mode"
exit 0
