# Slice pins from the pin order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(PIN_LAYER)]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set clearance [ord::microns_to_dbu 0.1]

# Find the supply straps on the pin layer, which the pins keep clear of
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $layer && [$shape getDY] > [$shape getDX]} {
        lappend straps [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
      }
    }
  }
}

# Expand a word of the order file into port names
proc pin_names {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name high low]} {
    return [list $word]
  }
  set step [expr {$high >= $low ? -1 : 1}]
  set names {}
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Read the groups
set groups {}
set listed {}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set ports [concat {*}[lmap word [lrange $line 2 end] { pin_names $word }]]
  lappend groups [list [lindex $line 0] [lindex $line 1] $ports]
  lappend listed {*}$ports
}
close $order

# Every port must be listed exactly once
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
foreach port $ports {
  if {[llength [lsearch -exact -all $listed $port]] != 1} {
    error "pins: $port is listed [llength [lsearch -exact -all $listed $port]] times"
  }
}
foreach port $listed {
  if {$port ni $ports} {
    error "pins: $port is not a port of [$block getName]"
  }
}

# Spread each group evenly over the free tracks of its stretch of the south edge
set tracks [[$block findTrackGrid $layer] getGridX]
foreach group $groups {
  lassign $group start end names
  set from [expr {int([$die xMin] + $start * $width)}]
  set to [expr {int([$die xMin] + $end * $width)}]
  set free {}
  foreach x $tracks {
    if {$x < $from || $x > $to} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "pins: [llength $free] free tracks for $count pins from $start to $end"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $free [expr {int(($i + 0.5) * [llength $free] / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMin]]] -force_to_die_boundary
  }
  puts "pins: $count pins from [format %.1f [ord::dbu_to_microns $from]] to [format %.1f [ord::dbu_to_microns $to]] um"
}
