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
