# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# Read the chains in the order that the stitch left them
set chains {}
set list [open $chain_file]
while {[gets $list line] >= 0} {
  if {![regexp {^(\d+) (.+)$} $line -> chain name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_reorder: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $list

# Walk each chain again along its course, but take the next flop from a short window ahead in the old order, the
# nearest one, with a fixed price for leaving the clock leaf net of the last. Runs of flops then share a leaf, so
# that most shifts pass between registers clocked alike, while every chain keeps its members and its course.
set window 24
set leaf_price [ord::microns_to_dbu 20]
set report [open $chain_file w]
dict for {chain flops} $chains {
  set left $flops
  lassign [[$block findInst scan_in_${chain}_buffer] getLocation] x y
  set leaf ""
  set order {}
  set changes 0
  while {[llength $left]} {
    set best 0
    set best_cost -1
    set last [expr {min($window, [llength $left]) - 1}]
    for {set i 0} {$i <= $last} {incr i} {
      set inst [lindex $left $i]
      lassign [$inst getLocation] flop_x flop_y
      set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {[[[$inst findITerm CLK] getNet] getName] ne $leaf} {
        incr cost $leaf_price
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    set next_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$next_leaf ne $leaf} {
      incr changes
      set leaf $next_leaf
    }
    lappend order $inst
    lassign [$inst getLocation] x y
  }

  # Link each flop's output to the next one's scan input, from the port buffer to the lockup latch
  set from [$block findNet scan_in_${chain}_inner]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $from
    set from [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }
  set latch_input [[$block findInst scan_lockup_$chain] findITerm D]
  $latch_input disconnect
  $latch_input connect $from
  puts "scan_reorder: chain $chain, [llength $order] flops, $changes changes of clock leaf"
}
close $report
