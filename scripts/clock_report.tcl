# Clock insertion delay and skew at one corner

set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set design $::env(CLOCK_DEF)
puts "clock_report: $design at the $corner corner in $mode mode"
set failed 0
set passed 0

proc verdict {text ok {reason ""}} {
  if {$ok} {
    incr ::passed
    puts "clock_report: $text: PASS"
  } else {
    incr ::failed
    puts "clock_report: $text: FAIL[expr {$reason ne "" ? " ($reason)" : ""}]"
  }
}

# Count from the clock's rising edge at its port to whichever edge that makes at the pin. A register behind an
# inverter sees its own rising edge half a period later, which is not insertion delay.
proc insertion {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Stop with a failure on anything that cannot be read
proc give_up {message} {
  puts "clock_report: cannot run: $message: FAIL"
  puts "clock_report: FAIL, cannot run"
  exit 1
}

# Read the corner's libraries, the layout and the mode's constraints
if {[catch {
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $design
  source $::env(CLOCK_RC)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  give_up $message
}

# Take extracted parasitics where they exist, else estimate the wires from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    give_up $message
  }
  puts "clock_report: wires from $::env(CLOCK_SPEF)"
} else {
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  puts "clock_report: wires estimated from the placement, so the figures are estimates"
}
if {[sta::unit_suffix time] ne "s" || abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  give_up "the libraries do not time in ps"
}

# Find the macros and hardened blocks, whose clock pins are reported apart from the registers
set block [ord::get_db_block]
if {[llength [all_clocks]] == 0} {
  give_up "the constraints define no clock"
}
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [$inst getName] 1
  }
}

# Report the timer's skew between registers that talk, for all clocks at once
set skew_report [file join $::env(CLOCK_OUT) skew_${corner}.rpt]
report_clock_skew -setup -digits 1 > $skew_report
set stream [open $skew_report]
set skews {}
set current ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Clock (\S+)} $line -> current]} {
    continue
  }
  if {$current ne "" && [regexp {^\s*([-0-9.]+)\s+setup skew} $line -> value]} {
    dict set skews $current $value
  }
}
close $stream

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_property [lindex $sources 0] is_port] != 1} {
    verdict "$name at $corner comes from a port" 0 "this report follows clocks defined on one port"
    continue
  }
  set root_net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
  set root [expr {$root_net eq "NULL" ? "" : [$root_net getName]}]

  # Sort the clock's sinks into registers and macro or block pins
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach cell [dict keys $macro_cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock==1"] {
      if {$pin ni $macros && $name in [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} {
        lappend macros $pin
      }
    }
  }

  # Fail a clock without registers, or with registers on its port's net, for having no tree
  set on_root 0
  set latencies {}
  foreach pin $registers {
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [get_full_name $net] eq $root} {
      incr on_root
    }
    lappend latencies [insertion $pin]
  }
  if {[llength $registers] == 0} {
    verdict "$name at $corner has a tree" 0 "no register is clocked by it"
    continue
  }
  verdict "$name at $corner has a tree, with $on_root of [llength $registers] registers on the port's own net" \
    [expr {$on_root == 0}] "those registers hang on $root with no buffer between"

  # Measure insertion delay and spread over the registers
  set sorted [lsort -real $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock_report: %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $name $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
  puts [format "clock_report: FIGURE %s_%s_insertion_max_ps %.1f" $name $corner $high]
  puts [format "clock_report: FIGURE %s_%s_insertion_mean_ps %.1f" $name $corner $mean]
  puts [format "clock_report: FIGURE %s_%s_spread_ps %.1f" $name $corner [expr {$high - $low}]]

  # Give the timer's skew between registers that talk
  if {[dict exists $skews $name]} {
    puts [format "clock_report: FIGURE %s_%s_setup_skew_ps %.1f" $name $corner [dict get $skews $name]]
  } else {
    puts "clock_report: $name at $corner: no setup skew in $skew_report, as no two registers of it talk"
  }

  # Report macro and block clock pins apart from the registers
  if {[llength $macros] > 0} {
    set arrivals [lsort -real [lmap pin $macros { insertion $pin }]]
    puts [format "clock_report: %s at %s: %d macro and block clock pins, insertion %.1f to %.1f ps" \
      $name $corner [llength $macros] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}

if {$failed > 0} {
  puts "clock_report: FAIL, $failed of [expr {$failed + $passed}] items failed"
  exit 1
}
if {$passed == 0} {
  puts "clock_report: cannot run: nothing was measured: FAIL"
  exit 1
}
puts "clock_report: PASS, $passed items"
