# Top scan segment stitch by placement

set block [ord::get_db_block]
set db [ord::get_db]
set slice_chains $::env(SCAN_CHAINS)

# Read the traced slice chain lengths, in scan_in order
set stream [open $::env(TOP_SLICE_CHAINS)]
set text [read $stream]
close $stream
set slice_lengths {}
foreach {- index flops} [regexp -all -inline {"start": "scan_in\[(\d+)\]",\s*"end": "[^"]*",\s*"flops": (\d+)} $text] {
  lappend slice_lengths $flops
}
if {[llength $slice_lengths] != $slice_chains} {
  error "scan_stitch: $::env(TOP_SLICE_CHAINS) gives [llength $slice_lengths] slice chains, not $slice_chains"
}

# Name the clock port that a clock pin hangs from, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return deep
}

# Return the centre of an instance's pin or of the instance
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a starting point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    lappend order $entry
    set flops [lreplace $flops $best $best]
    lassign $entry - x y
  }
  return $order
}

# Collect the top's scan flops with their places and clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
  }
}
set total [llength $flops]
set domains [lsort -unique [lmap entry $flops {lindex $entry 3}]]
foreach domain $domains {
  if {$domain ni {clk csr_clk tck}} {
    error "scan_stitch: flops clocked from $domain, which is no clock port"
  }
}

# Find the slices by their number, with their places
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rlu_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    dict set slices $number $inst
  }
}
set slice_count [dict size $slices]
set chains [expr {$slice_count * $slice_chains}]

# Share the chains' full length out evenly, then give each top segment what its slice chain leaves
set slice_total [expr {$slice_count * [tcl::mathop::+ {*}$slice_lengths]}]
set base [expr {($slice_total + $total) / $chains}]
set extra [expr {($slice_total + $total) % $chains}]
set needs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set full [expr {$base + ($chain < $extra)}]
  lappend needs [expr {$full - [lindex $slice_lengths [expr {$chain % $slice_chains}]]}]
}
puts "scan_stitch: $total top scan flops in [llength $domains] clock domains, chains of $base to\
  [expr {$base + ($extra > 0)}] flops"

# Group the slices into columns, west to east, each with its north slice first
set spine_centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set columns {}
foreach number [dict keys $slices] {
  lassign [centre [dict get $slices $number]] x y
  lappend columns [list $number $x [expr {$y > $spine_centre}]]
}
set columns [lsort -real -index 1 $columns]
set column_slices {}
for {set first 0} {$first < $slice_count} {incr first 2} {
  set pair [lsort -integer -decreasing -index 2 [lrange $columns $first [expr {$first + 1}]]]
  lappend column_slices [lmap entry $pair {lindex $entry 0}]
}

# Flops a slice's chains take in all
proc slice_need {needs slice chains_per_slice} {
  set first [expr {$slice * $chains_per_slice}]
  return [tcl::mathop::+ {*}[lrange $needs $first [expr {$first + $chains_per_slice - 1}]]]
}

# Cut the spine's flops into columns by x, then each column into its north and south slice by y
set remaining [lsort -real -index 1 $flops]
set groups {}
foreach pair $column_slices {
  set count 0
  foreach slice $pair {
    incr count [slice_need $needs $slice $slice_chains]
  }
  set column [lrange $remaining 0 [expr {$count - 1}]]
  set remaining [lrange $remaining $count end]
  set column [lsort -real -decreasing -index 2 $column]
  foreach slice $pair {
    set count [slice_need $needs $slice $slice_chains]
    dict set groups $slice [lrange $column 0 [expr {$count - 1}]]
    set column [lrange $column $count end]
  }
}

set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
set latches 0
dict for {slice group} $groups {
  set inst [dict get $slices $slice]

  # Start the strips at the end where the flops of other clocks sit, and give each strip at most half of them, so
  # that a chain changes clock once and still ends on the core clock
  set core [lsort -real -index 1 [lsearch -all -inline -exact -index 3 $group clk]]
  set other [lsort -real -index 1 [lsearch -all -inline -not -exact -index 3 $group clk]]
  set locals {}
  for {set local [expr {$slice_chains - 1}]} {$local >= 0} {incr local -1} {
    lappend locals $local
  }
  if {[llength $other] > 0} {
    set other_x [expr {[tcl::mathop::+ {*}[lmap entry $other {lindex $entry 1}]] / [llength $other]}]
    set core_x [expr {[tcl::mathop::+ {*}[lmap entry $core {lindex $entry 1}]] / [llength $core]}]
    if {$other_x > $core_x} {
      set core [lreverse $core]
      set other [lreverse $other]
      set locals [lreverse $locals]
    }
  }

  # Give the strips to the slice's chains from west to east in reverse order of their scan pins
  set strips {}
  foreach local $locals {
    set count [lindex $needs [expr {$slice * $slice_chains + $local}]]
    set foreign [expr {min([llength $other], $count / 2)}]
    dict set strips $local [concat [lrange $other 0 [expr {$foreign - 1}]] \
      [lrange $core 0 [expr {$count - $foreign - 1}]]]
    set other [lrange $other $foreign end]
    set core [lrange $core [expr {$count - $foreign}] end]
  }
  if {[llength $other] > 0 || [llength $core] > 0} {
    error "scan_stitch: slice $slice has [expr {[llength $other] + [llength $core]}] flops left over"
  }

  dict for {local strip} $strips {
    set chain [expr {$slice * $slice_chains + $local}]

    # Cut the slice's scan output from the top's scan output and its port buffer
    set slice_pin [$inst findITerm scan_out\[$local\]]
    set slice_net [$slice_pin getNet]
    set port [$block findBTerm scan_out\[$chain\]]
    if {$slice_net eq "NULL" || $port eq "NULL"} {
      error "scan_stitch: chain $chain has no slice output net or port"
    }
    set loads [lsearch -all -inline -not -exact [$slice_net getITerms] $slice_pin]
    if {[llength [$slice_net getBTerms]] > 0} {
      error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    lassign [centre $slice_pin] x y

    # Walk the other clocks' flops first, each group closed by a lockup latch on its own clock, then the core's
    set from $slice_net
    set order {}
    foreach domain [concat [lsearch -all -inline -not -exact $domains clk] clk] {
      set members [lsearch -all -inline -exact -index 3 $strip $domain]
      if {[llength $members] == 0} {
        continue
      }
      set members [nearest_order $members $x $y]
      foreach entry $members {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $from
        set output [$flop findITerm QN]
        set from [$output getNet]
        if {$from eq "NULL"} {
          set from [odb::dbNet_create $block [string map {[ _ ] _ . _} [$flop getName]]_scan]
          $output connect $from
        }
        puts $report "$chain [$flop getName]"
        lappend order $flop
      }
      lassign [lindex $members end] - x y
      if {$domain ne "clk"} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$domain]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$block findBTerm $domain] getNet]
        set from [odb::dbNet_create $block scan_lockup_${chain}_${domain}_q]
        [$latch findITerm Q] connect $from
        $latch setLocation [expr {round($x)}] [expr {round($y)}]
        $latch setPlacementStatus PLACED
        puts $report "$chain [$latch getName]"
        incr latches
      }
    }

    # Hand the end of the segment to the port buffer
    foreach load $loads {
      $load disconnect
      $load connect $from
    }
    lappend lengths [expr {[lindex $slice_lengths $local] + [llength $order]}]
  }
}
close $report

# Hold the full chains within 2% of each other
set stitched [expr {[tcl::mathop::+ {*}$lengths] - $slice_total}]
if {$stitched != $total} {
  error "scan_stitch: $stitched of $total top scan flops stitched"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: $chains chains of $shortest to $longest flops, $latches lockup latches"
if {($longest - $shortest) > 0.02 * $longest} {
  error "scan_stitch: chains differ by more than 2%"
}

# Join the new latches to the supplies
global_connect
