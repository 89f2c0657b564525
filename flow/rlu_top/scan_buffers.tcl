# Scan input buffers at the die edge

set block [ord::get_db_block]
set db [ord::get_db]
set scan_buffer [$db findMaster $::env(TOP_SCAN_BUFFER)]
if {$scan_buffer eq "NULL"} {
  error "scan_buffers: no cell $::env(TOP_SCAN_BUFFER)"
}

# Collect the scan input rows by slice
set segments {}
foreach row [$block getRows] {
  if {[regexp {^scan_row_(\d+)_} [$row getName] -> index]} {
    dict lappend segments $index $row
  }
}
if {[dict size $segments] == 0} {
  error "scan_buffers: the floorplan has no scan input rows"
}

# Return the instances that stand in a row, as boxes
proc row_occupants {row} {
  set box [$row getBBox]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] &&
        [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
      lappend found [list [$other xMin] [$other xMax]]
    }
  }
  return $found
}

# Place each port's buffer in the row nearest its pin, on the free site nearest the pin's x. The port then drives a
# few microns of wire, and the buffer drives the wire over the slice, so the timing model's lumped pin capacitance
# matches the layout and the buffer, not the tester's driver, sets the slew at the slice.
set placed 0
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  set index [expr {$bit / $::env(SCAN_CHAINS)}]
  if {![dict exists $segments $index]} {
    error "scan_buffers: no scan input rows for slice $index"
  }

  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ni [list $::env(TOP_PORT_BUFFER) $::env(TOP_SCAN_BUFFER)]} {
    error "scan_buffers: [$bterm getName] has no port buffer"
  }
  $buffer setDoNotTouch 0
  $buffer swapMaster $scan_buffer

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row ""
  foreach candidate [dict get $segments $index] {
    set box [$candidate getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$row eq "" || $distance < $best} {
      set row $candidate
      set best $distance
    }
  }

  # Step site by site out from the pin's x until the buffer clears the caps and the buffers placed so far
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [$scan_buffer getWidth]
  set start [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
  set occupants [row_occupants $row]
  set x ""
  for {set step 0} {$step < 200 && $x eq ""} {incr step} {
    set try [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
    if {$try < [$box xMin] || $try + $width > [$box xMax]} {
      continue
    }
    set clear 1
    foreach span $occupants {
      if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set x $try
    }
  }
  if {$x eq ""} {
    error "scan_buffers: no free site for [$bterm getName] in [$row getName]"
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1

  # Keep repair off both nets, from here on. No row lies along the wire over the slice, so the repeaters that
  # timing-driven placement and repair put on it stood in a row at the spine and only added their delays, 60 ps
  # beyond the slices' setup in func.
  [$bterm getNet] setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  incr placed
  puts [format "scan_buffers: %s buffered by %s at (%.3f, %.3f), %.3f um from its pin" [$bterm getName] \
    [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}]]]
}

# Block the free sites of the rows, so that placement keeps every other cell in the spine. A blockage must not cover
# the fixed cells, or the placement check fails, so each gap between them gets its own. The fill step removes these
# blockages first, so that the rows are filled.
set blocked 0
dict for {index rows} $segments {
  foreach row $rows {
    set box [$row getBBox]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 [row_occupants $row]] {
      if {[lindex $span 0] > $x} {
        odb::dbBlockage_create $block $x [$box yMin] [lindex $span 0] [$box yMax]
        incr blocked
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$box xMax]} {
      odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
      incr blocked
    }
  }
}
puts "scan_buffers: $placed scan input buffers ($::env(TOP_SCAN_BUFFER)) and their nets fixed, the free sites of\
  [dict size $segments] stretches of scan input rows blocked in $blocked pieces"
