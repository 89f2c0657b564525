# Scan chain stitch by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Put a buffer at a port, as the other ports have, and return the net on its inner side. The new names carry no
# brackets, because an instance named like a bus bit is written to SPEF under a name that the netlist does not
# match, which leaves its nets without parasitics at sign-off.
proc scan_port_buffer {block port direction} {
  set base [string map {[ _ ] {}} $port]
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $port]
    $bterm connect $outer
  }
  set inner [odb::dbNet_create $block ${base}_inner]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] ${base}_buffer]
  if {$direction eq "input"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    # Drop the tie cell that held the output low in the netlist, and any buffer behind it
    set net $outer
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set name [[$driver getMaster] getName]
      if {![string match TIE* $name] && ![string match BUF* $name]} {
        break
      }
      set next [expr {[string match BUF* $name] ? [[$driver findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      if {$net ne $outer} {
        odb::dbNet_destroy $net
      }
      set net $next
    }
    [$buffer findITerm Y] connect $outer
    [$buffer findITerm A] connect $inner
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}
puts "scan_stitch: $total scan flops into $chains chains"

# Cut the die into strips of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
set clock [[$block findBTerm clk] getNet]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Climb the west half of the strip and come down the east half
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]

  # Link each flop's output to the next one's scan input
  set from [scan_port_buffer $block scan_in\[$chain\] input]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $from
    set output [$inst findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block [string map {[ _ ] _} [$inst getName]]_scan]
      $output connect $from
    }
    puts $report "$chain [$inst getName]"
  }

  # End the chain in a lockup latch on the slice clock, next to the output's port buffer
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $from
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect [scan_port_buffer $block scan_out\[$chain\] output]
  $latch setLocation {*}[[$block findInst scan_out_${chain}_buffer] getLocation]
  $latch setPlacementStatus PLACED
  lappend lengths [llength $order]
}
close $report

# Hold the chains within 2% of each other
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: chain lengths $lengths"
if {($longest - $shortest) > 0.02 * $longest} {
  error "scan_stitch: chains differ by more than 2%"
}

# Join the new latches to the supplies
global_connect
