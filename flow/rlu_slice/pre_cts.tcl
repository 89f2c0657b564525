# Slice clock tree preparation

set block [ord::get_db_block]

# Take the macro clock pins off the clock net, so that the tree builder balances the registers alone. Left on,
# the macros get a tree that the builder times apart from the registers. The post-tree hook builds theirs.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "pre_cts: [$inst getName] has no connected clock pin"
  }
  lappend ::macro_clock_pins [$inst getName]
  $pin disconnect
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Estimate clock wires on the layer that the tree is routed on
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
