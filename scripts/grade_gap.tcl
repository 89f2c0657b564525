# Timing gap of one level

set level $::env(GAP_LEVEL)
set mode $::env(GAP_MODE)
set corner $::env(GAP_CORNER)
set sdc [file normalize $::env(GAP_SDC)]
set out $::env(GAP_OUT)
set name "[file rootname [file tail $sdc]]_${mode}_${corner}"
set summary [file join $out $name.tsv]
set paths [file join $out $name.rpt]
set unannotated_limit [expr {[info exists ::env(GAP_UNANNOTATED_MAX)] ? $::env(GAP_UNANNOTATED_MAX) : 10}]
file mkdir $out
file delete -force $summary $paths
set started [clock seconds]

proc progress {text} {
  puts "grade_gap: $::name: $text ([expr {[clock seconds] - $::started}] s)"
}

# Stop with a failure on anything that cannot be read, and leave no table behind
proc give_up {message} {
  puts "grade_gap: $::name: cannot run: $message: FAIL"
  file delete -force $::summary
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "no $what ($path)"
  }
}

# Check the inputs before the long reads
set netlist $::env(GAP_NETLIST)
set spef $::env(GAP_SPEF)
need_file $netlist netlist
need_file $spef parasitics
need_file $sdc constraints
foreach lib $::env(GAP_LIBS) {
  need_file $lib library
}
progress "$level in $mode at $corner, constraints [file tail $sdc]"

# Read the corner's libraries and the netlist
suppress_msg 1212
if {[catch {
  foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
} message]} {
  give_up $message
}

# Require a library view for every leaf instance
set missing {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend missing [get_full_name $instance]
  }
}
if {[llength $missing]} {
  give_up "[llength $missing] of $leaf_count instances without a library view ([lrange $missing 0 4])"
}
progress "linked $level, $leaf_count instances"

# Name the blocks for the port budgets' mean clock arrival.
# The helper that the constraints source leaves blocks out of the mean only where it finds the layout database,
# which OpenSTA lacks. The sign-off session reads the database, so this answers the helper's query with the
# masters that the layout holds as blocks.
set blocks {}
foreach block $::env(GAP_BLOCKS) {
  if {[llength [get_lib_cells -quiet */$block]]} {
    lappend blocks $block
  }
}
if {$level eq "rlu_top" && "rlu_slice" ni $blocks} {
  give_up "no library view of the slice among the blocks"
}
namespace eval ::ord {}
namespace eval ::grade_gap {}
proc ::ord::get_db {} {
  return ::grade_gap::database
}
proc ::grade_gap::database {method} {
  return [list ::grade_gap::library]
}
proc ::grade_gap::library {method} {
  set masters {}
  foreach block $::blocks {
    interp alias {} ::grade_gap::master_$block {} ::grade_gap::master $block
    lappend masters ::grade_gap::master_$block
  }
  return $masters
}
proc ::grade_gap::master {block method} {
  return [expr {$method eq "isBlock" ? 1 : $block}]
}

# Read the parasitics, then the constraints with the clocks through the built trees
if {[catch {
  read_spef $spef
} message]} {
  give_up $message
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  give_up $message
}
set budgets {}
foreach variable [lsort [info globals *_budget]] {
  lappend budgets $variable [set ::$variable]
}
if {![llength [get_clocks -quiet clk]]} {
  give_up "the constraints create no clock clk"
}
set period [get_property [get_clocks clk] period]
progress "read [file tail $sdc] in $mode mode, clk [format %.1f $period] ps, [llength $blocks] block masters"

# Read the parasitics again, because the timer keeps each net's reduced model from before the constraints' loads
if {[catch {
  read_spef $spef
} message]} {
  give_up $message
}

# Count drivers without parasitics. A driver whose net has no load, such as a full adder's unused output, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  give_up "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $pin_name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated] > $unannotated_limit} {
  give_up "[llength $unannotated] loaded nets without parasitics ([lrange $unannotated 0 4])"
}
progress "[llength $unannotated] loaded nets without parasitics, at most $unannotated_limit[expr {[llength $unannotated] ? " ([lrange $unannotated 0 4])" : ""}]"

# Require every endpoint to be constrained
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set unconstrained_count 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> unconstrained_count
if {$unconstrained_count} {
  give_up "$unconstrained_count unconstrained endpoints"
}

# Classes of endpoints, each a list of rules, the first matching class taking the path.
# A rule is a part of the path (start, end or either) with glob patterns on pin names, or a list of check roles.
# The slice's own ports are matched by direction, since every path through one is a spine hop.
if {$level eq "rlu_slice"} {
  set classes {
    resets {start {rst_n reset_n$*} role {recovery removal}}
    mbist {either {*u_mbist* *u_collar* bist_*}}
    spine_in {start_port input}
    spine_out {end_port output}
    register_port {either {u_table_port* u_destination_readback* u_source_readback*}}
    trie {either {u_destination_trie* u_source_trie* gen_node* destination_stage* source_stage*}}
    records {either {u_record_stage* u_nexthop_stage* u_route_memory* u_policy_memory* u_group_memory* gen_result*}}
  }
} else {
  set classes {
    resets {start {rst_n csr_rst_n trst_n u_core_reset* u_register_reset* slice_rst_n* spine_rst_n* *local_rst_n*}
      end {u_slice_*/rst_n} role {recovery removal}}
    mbist {either {u_mbist_seq* u_slice_*/bist_* u_tap.fail_map_held* u_tap.mbist_start* u_tap.done_* u_tap.u_done_sync*}}
    spine_in {end {u_slice_*/*}}
    spine_out {start {u_slice_*/*}}
    port_ends {either {req* rsp* u_port_end_*}}
    register_port {either {csr_* u_table_ctrl_*}}
  }
}
set class_names [concat [dict keys $classes] other]

# Match one path against the classes
proc classify {from to from_port to_port role} {
  dict for {class rules} $::classes {
    dict for {part patterns} $rules {
      foreach pattern $patterns {
        set hit [switch $part {
          start { string match $pattern $from }
          end { string match $pattern $to }
          either { expr {[string match $pattern $from] || [string match $pattern $to]} }
          start_port { expr {$from_port} }
          end_port { expr {$to_port} }
          role { expr {$role eq $pattern} }
        }]
        if {$hit} {
          return $class
        }
      }
    }
  }
  return other
}

proc ps {value} {
  format %.2f $value
}

# Write the session's figures, one per line
set stream [open $summary.partial w]
puts $stream [join [list session $level $mode $corner [file tail $sdc] [ps $period]] \t]
foreach {variable value} $budgets {
  puts $stream [join [list budget $variable [ps $value]] \t]
}

# Sort every endpoint's worst path by class, then report the worst path of each class
foreach {side check} {max setup min hold} {
  set endpoints {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end_pin [get_property $end endpoint]
    set to [get_full_name $end_pin]
    set slack [get_property $end slack]
    if {![dict exists $endpoints $to] || $slack < [lindex [dict get $endpoints $to] 0]} {
      set start_pin [get_property $end startpoint]
      set from [get_full_name $start_pin]
      set role [$end check_role]
      set from_port [expr {[$start_pin is_top_level_port] && [get_property $start_pin direction] eq "input"}]
      set to_port [expr {[$end_pin is_top_level_port]}]
      dict set endpoints $to [list $slack $from $role [classify $from $to $from_port $to_port $role] $start_pin $end_pin]
    }
  }
  if {![dict size $endpoints]} {
    give_up "no $check check in the design"
  }
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]

  # Count each class's endpoints and misses, and keep its worst path
  set tally {}
  foreach class $class_names {
    dict set tally $class [dict create class_count 0 class_misses 0 class_tns 0.0 class_path {}]
  }
  set failing 0
  dict for {to path} $endpoints {
    lassign $path slack from role class
    if {$slack < 0} {
      incr failing
    }
    dict with tally $class {
      incr class_count
      if {$slack < 0} {
        incr class_misses
        set class_tns [expr {$class_tns + $slack}]
      }
      if {$class_path eq "" || $slack < [lindex $class_path 0]} {
        set class_path [concat $path [list $to]]
      }
    }
  }
  puts $stream [join [list total $check [ps $wns] [ps $tns] $failing [dict size $endpoints]] \t]
  dict for {to path} $endpoints {
    lassign $path slack from role class
    if {$slack < 0} {
      puts $stream [join [list failing $check $class [ps $slack] $from $to $role] \t]
    }
  }
  progress "$check: WNS [ps $wns] ps, TNS [ps $tns] ps, $failing of [dict size $endpoints] endpoints failing"
  foreach class $class_names {
    dict with tally $class {}
    if {!$class_count} {
      continue
    }
    lassign $class_path class_worst from role - start_pin end_pin to
    puts $stream [join [list class $check $class [ps $class_worst] [ps $class_tns] $class_misses $class_count $from $to \
      $role] \t]
    if {$class_misses} {
      progress "$check $class: $class_misses failing, worst [ps $class_worst] ps from $from to $to"
    }
    set report [open $paths a]
    puts $report "# $check $class [ps $class_worst] from $from to $to"
    close $report
    report_checks -path_delay $side -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 >> $paths
  }
}

# Report the worst path through each port of the level, the clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set line [list port $port_name $direction]
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side $where $port -group_path_count 1 -endpoint_path_count 1]
    set best {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$best eq "" || $slack < [lindex $best 0]} {
        set other [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        set best [list $slack [get_full_name $other]]
      }
    }
    if {$best eq ""} {
      lappend line - -
    } else {
      lappend line [ps [lindex $best 0]] [lindex $best 1]
    }
  }
  puts $stream [join $line \t]
}
progress "port paths written"

close $stream
file rename -force $summary.partial $summary
progress "done, figures in $summary and worst paths in $paths"
