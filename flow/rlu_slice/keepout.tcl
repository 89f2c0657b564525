# Keep-out for the process and voltage monitor

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $::env(KEEPOUT_AREA) x0 y0 x1 y1
puts "keepout: $x0 $y0 $x1 $y1 um"
set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]

# Block placement
odb::dbBlockage_create $block {*}$box

# Block routing on M1 to M6
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

# Cut the rows back to the keep-out's west edge, so that no tap, rail or filler enters it
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [lindex $box 1] || [$row_box xMax] <= [lindex $box 0]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $box 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
