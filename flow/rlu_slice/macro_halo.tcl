# Room for hold buffers at the macro pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::microns_to_dbu $::env(HOLD_ROOM_WIDTH)]

# Cap the cell density in a strip along the pin edge of each macro, so that the hold buffers that every
# input needs at both corners find room there after the clock tree
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pins_x / $pins < $centre} {
    set strip [list [expr {max([$box xMin] - $width, [$core xMin])}] [$box yMin] [$box xMin] [$box yMax]]
    set side west
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {min([$box xMax] + $width, [$core xMax])}] [$box yMax]]
    set side east
  }
  if {[lindex $strip 2] <= [lindex $strip 0]} {
    continue
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setMaxDensity $::env(HOLD_ROOM_DENSITY)
  puts "macro_halo: [$inst getName] pins $side, density at most $::env(HOLD_ROOM_DENSITY)%"
}
