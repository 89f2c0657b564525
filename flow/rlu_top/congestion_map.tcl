# Global-route congestion map

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $::env(ODB) holds no global route"
}

# Write the gcell edges, then one line a layer and gcell row with the
# capacity and usage of every gcell in it
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $::env(MAP) w]
puts $out "dbu [$block getDefUnits]"
puts $out "x [join $grid_x ,]"
puts $out "y [join $grid_y ,]"
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      lappend capacity [$grid getCapacity $layer $column $row]
      lappend usage [$grid getUsage $layer $column $row]
    }
    puts $out "[$layer getName] [$layer getDirection] $row [join $capacity ,] [join $usage ,]"
  }
}
close $out
puts "congestion_map: [llength $grid_x] x [llength $grid_y] gcells written to $::env(MAP)"
