# Flat timing across the slice boundary

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set margin [expr {[info exists ::env(FLAT_MARGIN_PS)] ? $::env(FLAT_MARGIN_PS) : 0}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_MAX)] ? $::env(FLAT_UNANNOTATED_MAX) : 10}]
set label "$mode $corner"
set summary [file join $out ${mode}_${corner}.summary]
set report [file join $out ${mode}_${corner}.rpt]
file mkdir $out
file delete -force $summary $report
puts "flat_timing: $label: whole hierarchy, slack must be at least $margin ps"
set failed 0
set started [clock seconds]

proc progress {text} {
  puts "flat_timing: $::label: $text ([expr {[clock seconds] - $::started}] s)"
}

proc verdict {text ok} {
  if {!$ok} {
    incr ::failed
  }
  puts "flat_timing: $::label: $text: [expr {$ok ? "PASS" : "FAIL"}]"
}

# Stop with a failure on anything that cannot be read
proc give_up {message} {
  puts "flat_timing: $::label: cannot run: $message: FAIL"
  set stream [open $::summary w]
  puts $stream "$::mode $::corner - - - - - - - - - - - - FAIL"
  close $stream
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "no $what ($path)"
  }
}

proc ps {value} {
  format %+.1f $value
}

# Check the inputs before the long reads
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
need_file $top_netlist "top netlist"
need_file $slice_netlist "slice netlist"
need_file $top_spef "top parasitics"
need_file $slice_spef "slice parasitics"
need_file $::env(FLAT_SDC) "top constraints"
foreach lib $::env(FLAT_LIBS) {
  need_file $lib "library"
}

# Read the corner's libraries and both netlists
suppress_msg 1212
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rlu_top
} message]} {
  give_up $message
}
progress "read [llength $::env(FLAT_LIBS)] libraries and linked rlu_top"

# Require every slice instance to link to the slice netlist and every leaf cell to have a library view
set slices [get_cells -quiet -filter "ref_name == rlu_slice" *]
set slice_names [lsort [lmap cell $slices { get_full_name $cell }]]
set flat_slices {}
foreach cell $slices {
  if {[get_property $cell is_hierarchical]} {
    lappend flat_slices [get_full_name $cell]
  }
}
verdict "[llength $flat_slices] of [llength $slices] slice instances linked to the slice netlist" \
  [expr {[llength $slices] > 0 && [llength $flat_slices] == [llength $slices]}]
set missing {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend missing [get_full_name $instance]
  }
}
verdict "$leaf_count leaf instances, [llength $missing] without a library view[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}]" \
  [expr {[llength $missing] == 0}]
if {$failed} {
  give_up "the design is not linked whole"
}

# Read the top's parasitics, then the slice's into each copy
if {[catch {
  read_spef $top_spef
  foreach name $slice_names {
    read_spef -path $name $slice_spef
  }
} message]} {
  give_up $message
}
progress "read the parasitics of the top and of [llength $slice_names] slices"

# Count drivers without parasitics. A driver whose net has no load, such as a full adder's unused output, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  give_up "cannot read the parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  set loads [expr {$pin eq "" ? 1 : [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]}]
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
verdict "[llength $unannotated] loaded nets without parasitics (at most $unannotated_limit, $unloaded without a load left out)[expr {[llength $unannotated] ? ": [lrange $unannotated 0 4]" : ""}]" \
  [expr {[llength $unannotated] <= $unannotated_limit}]

# Read the top's constraints in this mode, with the clocks through the built trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  give_up $message
}
progress "read $::env(FLAT_SDC) in $mode mode"

# Apply what the slice's own constraints set inside it, since the top's constraints see the slice as a block.
# The SRAM views are typical only, so they take 10% each way, and func holds each collar on the functional path.
set sram_cells [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_128x64 */fakeram_256x64 */fakeram7_256x34}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
if {$mode eq "func"} {
  set collar_selects {}
  foreach register [all_registers -cells] {
    if {[string match u_slice_*/*u_mbist*collar_select* [get_full_name $register]]} {
      lappend collar_selects $register
    }
  }
  if {[llength $collar_selects] != [llength $slice_names]} {
    give_up "expected one collar select register in each slice, found [llength $collar_selects]"
  }
  foreach register $collar_selects {
    set pin [get_pins -of_objects $register -filter "direction == output"]
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
  }
}

# Name the part of the hierarchy that a pin or port belongs to
proc block_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Sort each endpoint's worst path: inside one slice, inside the top, across the slice boundary, or from or to a
# port of the top. Port paths stand apart because their budgets count from the register nearest the mean clock
# arrival, and here that mean takes in every register of the slices too.
proc classify {side} {
  set worst {}
  set first {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set from [get_full_name $start_pin]
    set to [get_full_name $end_pin]
    set from_block [block_of $from]
    set to_block [block_of $to]
    if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
      set part ports
    } elseif {$from_block eq $to_block} {
      set part [expr {$from_block eq "top" ? "top" : "slice"}]
    } else {
      set part across
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $part $to] || $slack < [dict get $worst $part $to]} {
      dict set worst $part $to $slack
    }
    if {![dict exists $first $part] || $slack < [lindex [dict get $first $part] 0]} {
      dict set first $part [list $slack $from $to]
    }
  }
  set figures {}
  foreach part {slice top across ports} {
    if {![dict exists $worst $part]} {
      dict set figures $part {}
      continue
    }
    set slacks [dict values [dict get $worst $part]]
    set total 0.0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    dict set figures $part [list {*}[dict get $first $part] $total [llength $slacks]]
  }
  return $figures
}

# Take a figure of a level's own sign-off run, in ps, or a dash
proc block_figure {path key} {
  if {$path eq "" || ![file readable $path]} {
    return -
  }
  set stream [open $path]
  set run [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $run figures $key]} {
    return -
  }
  return [ps [expr {1000.0 * [dict get $run figures $key]}]]
}
package require json
set slice_run [expr {[info exists ::env(FLAT_SLICE_RUN)] ? $::env(FLAT_SLICE_RUN) : ""}]
set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : ""}]

# Report the whole hierarchy, then each part against its level alone
set boundary {}
foreach name $slice_names {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] in {input output} && ![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set line [list $mode $corner]
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set parts [classify $side]
  progress "$check: WNS [ps $wns] ps, TNS [ps $tns] ps"
  lappend line [format %.1f $wns] [format %.1f $tns]
  foreach part {slice top across ports} {
    set figures [dict get $parts $part]
    if {![llength $figures]} {
      set text "$check $part: no endpoint"
      lappend line -
    } else {
      lassign $figures part_wns from to part_tns endpoints
      set text "$check $part: WNS [ps $part_wns] ps, TNS [ps $part_tns] ps over $endpoints endpoints"
      lappend line [format %.1f $part_wns]
    }
    if {$part eq "slice"} {
      append text ", slice alone [block_figure $slice_run ${check}_slack_${mode}_${corner}_ns] ps"
    }
    puts "flat_timing: $label: $text"
    if {[llength $figures]} {
      puts "flat_timing: $label: $check $part: worst from $from to $to"
    }
  }
  puts "flat_timing: $label: $check of the top alone, slices by their timing model and ports included:\
    [block_figure $top_run ${check}_slack_${mode}_${corner}_ns] ps"

  # List the worst paths that pass a slice pin, each slice's clock pin aside
  set crossing {}
  foreach end [sta::find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1] {
    lappend crossing [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $crossing] 0 2] {
    lassign $path slack from to
    puts "flat_timing: $label: $check across: [ps $slack] ps from $from to $to"
  }
  set stream [open $report a]
  puts $stream "# $check, paths across the slice boundary"
  close $stream
  report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 >> $report
  set stream [open $report a]
  puts $stream "# $check, whole hierarchy"
  close $stream
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 >> $report
  verdict "$check WNS [ps $wns] ps, at least $margin" [expr {$wns >= $margin}]
}

# Write the session's line for the table
set result [expr {$failed ? "FAIL" : "PASS"}]
set stream [open $summary w]
puts $stream "[join $line] $result"
close $stream
puts "flat_timing: $label: $result, paths in $report"
exit [expr {$failed ? 1 : 0}]
