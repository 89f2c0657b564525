# Shapes that enter a keep-out

# Tell whether a shape shares some area with the box, not just an edge
proc enters_box {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {min($x1, $bx1) > max($x0, $bx0) && min($y1, $by1) > max($y0, $by0)}
}

# List every instance, pin, supply wire and signal wire of the block that overlaps the box (dbu) on one of the
# layers. Instances of the masters in skip are left out, which lets the top pass over its slices.
proc keepout_shapes {box layers {skip {}}} {
  set block [ord::get_db_block]
  set found {}

  # Check instances
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $skip} {
      continue
    }
    set bbox [$inst getBBox]
    if {[enters_box $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      lappend found "instance [$inst getName]"
    }
  }

  # Check pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] in $layers
            && [enters_box $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend found "pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }

  foreach net [$block getNets] {
    # Check supply wires and their vias
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers && [enters_box $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            lappend found "supply net [$net getName] on $name"
          }
        }
      }
    }

    # Check signal wires, shape by shape where the wire's extent meets the box
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set extent [$wire getBBox]
    if {$extent eq "NULL" || ![enters_box $box [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]} {
      continue
    }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $layers && [enters_box $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend found "net [$net getName] on $name"
        }
      }
    }
  }
  return [lsort -unique $found]
}
