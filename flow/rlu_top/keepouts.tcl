# Slice keep-outs

# Each slice keeps a 15 um square at the north-east corner of its own frame, away from its pins, blocked on its
# routing layers
set ::keepout_size 15.0
set ::keepout_layers {M1 M2 M3 M4 M5 M6}

# Return each placed slice's keep-out in dbu, turned and moved with the slice
proc slice_keepouts {} {
  set size [ord::microns_to_dbu $::keepout_size]
  set keepouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "rlu_slice"} {
      continue
    }
    if {![$inst isPlaced]} {
      error "keepouts: [$inst getName] is not placed"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set box [odb::Rect [expr {$width - $size}] [expr {$height - $size}] $width $height]
    [$inst getTransform] apply $box
    dict set keepouts [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $keepouts] == 0} {
    error "keepouts: no slice found"
  }
  return $keepouts
}
