# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Replace every rising-edge flop by the scan flop of the same size and threshold, under the same name
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFASRHQN* [$master getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# Keep the flops with an asynchronous clear off the chains. They are the TAP state and instruction registers,
# the MBIST start level and the synchronizers, which the kit gives no scan twin and the tester never loads.
puts "scan_swap: $swapped flops swapped, $kept with an asynchronous clear kept, enable on [$enable getName]"

# Stop at any other flop or latch that the swap could not reach
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match DFFASRHQN* $name]} {
    error "scan_swap: [$inst getName] ($name) stays off the chains"
  }
}
