# Monitor corridors in a chip around the top

# Read the technology, a cell library for its site, the top's abstract and the monitor stand-in
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
set out $::env(ROUTE_OUT)
set margin 6.0
set access [open $::env(ROUTE_ACCESS)]
set corridors [read $access]
close $access

# Write the chip: the top, a monitor in each keep-out and 16 chip pins beyond each corridor's die edge
set names [regexp -all -inline {"(u_slice_\d+)": \{"side": "(\w+)", "box": \[([^\]]+)\], "keepout": \[([^\]]+)\]} $corridors]
set monitors {}
foreach {match name side box keepout} $names {
  lappend monitors $name $side [split [string map {" " ""} $box] ","] [split [string map {" " ""} $keepout] ","]
}
if {[llength $monitors] != 24} {
  error "chip_route: [expr {[llength $monitors] / 4}] corridors in $::env(ROUTE_ACCESS), 6 expected"
}
set verilog [open $out/chip.v w]
puts $verilog "module chip ([join [lmap {name side box keepout} $monitors { set _ "${name}_sig" }] ", "]);"
foreach {name side box keepout} $monitors {
  puts $verilog "  inout \[15:0\] ${name}_sig;"
}
puts $verilog "  rlu_top u_block ();"
foreach {name side box keepout} $monitors {
  puts $verilog "  pvmon u_monitor_$name (.sig(${name}_sig));"
}
puts $verilog "endmodule"
close $verilog
read_verilog $out/chip.v
link_design chip

# Extend the block's outline by a margin at the north and south edges, where the chip's pins stand
set master [[ord::get_db] findMaster rlu_top]
set block_lef_height [ord::dbu_to_microns [$master getHeight]]
set width [ord::dbu_to_microns [$master getWidth]]
initialize_floorplan -die_area [list 0 0 $width [expr {$block_lef_height + 2 * $margin}]] \
  -core_area [list 0 0 $width [expr {$block_lef_height + 2 * $margin}]] -site asap7sc7p5t
make_tracks
set block [ord::get_db_block]
set top_inst [$block findInst u_block]
$top_inst setLocation 0 [ord::microns_to_dbu $margin]
$top_inst setPlacementStatus FIRM

# Place each monitor 3.5 um inside its keep-out on the M3 track grid, its pins towards the corridor
set pitch 0.036
foreach {name side box keepout} $monitors {
  lassign $keepout x0 y0 x1 y1
  set x [expr {floor(($x0 + 3.5) / $pitch) * $pitch}]
  set inst [$block findInst u_monitor_$name]
  if {$side eq "north"} {
    set y [expr {$y1 - 3.5 - 8.0 + $margin}]
  } else {
    $inst setOrient MX
    set y [expr {$y0 + 3.5 + $margin}]
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM

  # Stand the chip's pins straight beyond the corridor at the chip's edge
  for {set bit 0} {$bit < 16} {incr bit} {
    set pin_x [expr {$x + 0.504 + $bit * 0.432}]
    set pin_y [expr {$side eq "north" ? $block_lef_height + 2 * $margin : 0}]
    place_pin -pin_name "${name}_sig\[$bit\]" -layer M3 -location [list $pin_x $pin_y] -pin_size {0.018 0.2}
  }
  puts "chip_route: monitor in the keep-out of $name at $x [format %.3f $y] um, pins at the $side edge"
}

# Route the 96 monitor nets with every signal layer that the chip has. Congestion is let through, so that a closed
# corridor ends as violations and open nets that the count below reports.
set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -droute_end_iter 64 -output_drc $out/drc.rpt -verbose 1
write_def $out/chip.def

# Count the nets left without wire and the router's violations
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set nets [llength [$block getNets]]
puts "chip_route: [expr {$nets - [llength $unrouted]}] of $nets monitor nets routed, $violations violations"
if {[llength $unrouted] || $violations || $nets != 96} {
  puts "chip_route: FAIL, unrouted: [lrange $unrouted 0 5]"
  exit 1
}
puts "chip_route: PASS"
