# Monitor keep-out and corridor picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Frame the keep-out at the north-east corner of one north-row slice, with its corridor and the channel beside it
set box [[[ord::get_db_block] findInst $::env(MONITOR_SLICE)] getBBox]
set die [[ord::get_db_block] getDieArea]
set x1 [ord::dbu_to_microns [$box xMax]]
set y1 [ord::dbu_to_microns [$box yMax]]
set area [list [expr {$x1 - 21}] [expr {$y1 - 19}] [expr {$x1 + 6}] [ord::dbu_to_microns [$die yMax]]]

# Show the corridor's layers with the block's wires on the layers beside them, without M8 and M9
set options {}
foreach {control visible} {
  "Layers/M1" false
  "Layers/M8" false
  "Layers/M9" false
  "Layers/V7" false
  "Layers/V8" false
  "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1400 {*}$options $::env(TOP_IMAGE)
puts "picture: wrote $::env(TOP_IMAGE) of the keep-out of $::env(MONITOR_SLICE) and its corridor"
