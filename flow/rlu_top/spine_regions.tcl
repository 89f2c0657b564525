# Spine placement regions

# The port ends sit at their own ends of the spine, next to their pins, with
# the register port's clock half at the west end and the TAP at the east.
# Stretches are shares of the spine's length. The centre units need no
# region, since the placer keeps them between the two port ends.
set stretches {
  west_end 0.00 0.15 {^u_port_end_0[.] ^u_table_ctrl_csr[.] ^u_register_reset[.]}
  east_end 0.85 1.00 {^u_port_end_1[.] ^u_tap[.]}
}

# Tell whether every load of an instance's outputs lies in the group
proc feeds_only {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        return 0
      }
    }
  }
  return 1
}

set block [ord::get_db_block]

# Buffer the ports here rather than in global placement, so that the buffers of the ports at each end can join that
# end's region. A region keeps every other cell out, and the buffers then sat at its inner edge, 75 um from their
# pins, where they and their repeaters crowded the routes. Global placement would take them out again, unless they
# are dont_touch until it is done.
buffer_ports -buffer_cell $::env(TOP_PORT_BUFFER)
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(TOP_PORT_BUFFER)} {
      set box [$bterm getBBox]
      set die [$block getDieArea]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other")}]
      lappend port_buffers [list $inst $side]
    }
  }
}
set_dont_touch [get_cells [lmap entry $port_buffers {[lindex $entry 0] getName}]]

set rows {}
foreach row [$block getRows] {
  if {![string match scan_row_* [$row getName]]} {
    lappend rows $row
  }
}
set low_y [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set high_y [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMax}]] end]
set core [$block getCoreArea]
set length [expr {[$core xMax] - [$core xMin]}]

foreach {name first last patterns} $stretches {
  # Bound the stretch to the spine rows
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set x1 [expr {[$core xMin] + round($first * $length)}]
  set x2 [expr {[$core xMin] + round($last * $length)}]
  odb::dbBox_create $region $x1 $low_y $x2 $high_y
  set group [odb::dbGroup_create $region $name]

  # Add the buffers of the ports on this end's die edge
  set side [expr {$first == 0 ? "west" : "east"}]
  set port_count 0
  foreach entry $port_buffers {
    lassign $entry inst pin_side
    if {$pin_side eq $side} {
      $group addInst $inst
      incr port_count
    }
  }

  # Add the units' registers and clock gates by name
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        lappend members [$inst getName]
        break
      }
    }
  }

  # Add the logic that feeds only them, which synthesis left without their
  # names. Without it that logic piles up at the region's edge and congests
  # it. Logic shared with other units, such as the reset, stays free.
  set inputs [get_pins -of_objects [get_cells $members] -filter "direction == input"]
  set candidates {}
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"
        && ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend candidates $inst
    }
  }
  set logic 0
  set added 1
  while {$added} {
    set added 0
    set remaining {}
    foreach inst $candidates {
      if {[feeds_only $inst $group]} {
        $group addInst $inst
        incr logic
        set added 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  puts "spine_regions: $name from [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um,\
    [llength $members] named cells, $logic cells of their input logic and $port_count port buffers"
}
