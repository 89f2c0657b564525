# Monitor corridors

# Carry each slice keep-out at its own width to the die edge nearest to it, and return the side and box in dbu
proc slice_corridors {} {
  set die [[ord::get_db_block] getDieArea]
  set corridors {}
  dict for {name box} [slice_keepouts] {
    lassign $box x0 y0 x1 y1
    set gaps [list north [expr {[$die yMax] - $y1}] south [expr {$y0 - [$die yMin]}] \
      east [expr {[$die xMax] - $x1}] west [expr {$x0 - [$die xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
      north { set corridor [list $x0 $y1 $x1 [$die yMax]] }
      south { set corridor [list $x0 [$die yMin] $x1 $y0] }
      east { set corridor [list $x1 $y0 [$die xMax] $y1] }
      west { set corridor [list [$die xMin] $y0 $x0 $y1] }
    }
    dict set corridors $name [list $side $corridor]
  }
  return $corridors
}

# Return the supply straps of a layer that meet the box, each clipped to it
proc crossing_straps {box layer} {
  lassign $box x0 y0 x1 y1
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set clipped [list [expr {max([$shape xMin], $x0)}] [expr {max([$shape yMin], $y0)}] \
          [expr {min([$shape xMax], $x1)}] [expr {min([$shape yMax], $y1)}]]
        lassign $clipped a b c d
        if {$c > $a && $d > $b} {
          lappend straps [list [$net getName] {*}$clipped]
        }
      }
    }
  }
  return [lsort -unique [lsort -integer -index 1 $straps]]
}

# Return a box in um from the die's corner, as the abstract gives it
proc abstract_box {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  join [lmap value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] \
    [expr {$y1 - [$die yMin]}]] { ord::dbu_to_microns $value }] ", "
}

# Write each corridor, its keep-out and the supply straps over the keep-out as JSON for the abstract
proc write_monitor_access {path layers supply_layer prefix} {
  set keepouts [slice_keepouts]
  set access {}
  dict for {name corridor} [slice_corridors] {
    lassign $corridor side box
    set straps [crossing_straps [dict get $keepouts $name] $supply_layer]
    set nets [lsort -unique [lmap strap $straps { lindex $strap 0 }]]
    if {[llength $nets] != 2} {
      error "$prefix: the keep-out of $name has straps of [llength $nets] supplies on $supply_layer"
    }
    puts "$prefix: keep-out of $name met by [llength $straps] $supply_layer straps of $nets"
    lappend access [format {"%s": {"side": "%s", "box": [%s], "keepout": [%s], "layers": [%s], "straps": [%s]}} \
      $name $side [abstract_box $box] [abstract_box [dict get $keepouts $name]] \
      [join [lmap layer $layers { format {"%s"} $layer }] ", "] \
      [join [lmap strap $straps { format {["%s", "%s", %s]} [lindex $strap 0] $supply_layer \
        [abstract_box [lrange $strap 1 4]] }] ", "]]
  }
  set stream [open $path w]
  puts $stream "{[join $access ",\n "]}"
  close $stream
}
