# Scan chain stitch by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Return the net that a port drives into the core, looking through a port buffer
proc scan_inner_input {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Give an output port a fresh net from the core, dropping the tie cell that held it low
proc scan_output_net {block port} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set fresh [odb::dbNet_create $block ${port}_scan]
  set sink $bterm
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
        set old [$sink getNet]
      }
    }
  }
  $sink disconnect
  $sink connect $fresh
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  return $fresh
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
  set from [scan_inner_input $block scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $from
    set output [$inst findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $from
    }
    puts $report "$chain [$inst getName]"
  }

  # End the chain in a lockup latch on the slice clock, next to its last flop
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $from
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect [scan_output_net $block scan_out\[$chain\]]
  lassign [lrange [lindex $order end] 1 2] x y
  $latch setLocation $x $y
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
