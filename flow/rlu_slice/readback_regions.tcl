# Trie read-back registers under the inner columns

# Hold each trie's read-back register and its clock gate in a strip under the inner macro column of that trie,
# where its word leaves for the answer register in the centre. Left free, the placer put them level with the middle
# of the columns, and the 64-bit word crossed the inner column over the macros, where only M6 runs across, and
# overflowed global routing at the column's pin edge.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set fill 0.5

foreach trie {destination source} {
  # Find the trie's column nearest the middle of the die
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "gen_node*u_${trie}_memory*" [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] $box
    }
  }
  set inner {}
  foreach x [dict keys $columns] {
    if {$inner eq {} || abs($x - $middle) < abs($inner - $middle)} {
      set inner $x
    }
  }
  set boxes [dict get $columns $inner]
  set x1 [[lindex $boxes 0] xMin]
  set x2 [[lindex $boxes 0] xMax]
  set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]

  # Collect the register bits and their clock gate
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match "u_${trie}_readback.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    error "readback_regions: no cells of u_${trie}_readback"
  }

  # Size the strip for the members at half density, in whole rows below the column's halo
  set rows [expr {int(ceil($area / $fill / ($x2 - $x1) / $row_height))}]
  set y2 [expr {$bottom - $halo}]
  set y1 [expr {$y2 - $rows * $row_height}]
  set region [odb::dbRegion_create $block ${trie}_readback]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ${trie}_readback]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "readback_regions: %d cells of u_%s_readback in %.2f to %.2f, %.2f to %.2f um" [llength $members] \
    $trie [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}
