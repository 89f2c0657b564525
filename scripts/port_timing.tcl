# Port slack of a layout or a timing model

set name $::env(PORT_NAME)
set mode $::env(PORT_MODE)
set started [clock seconds]

proc progress {text} {
  puts "port_timing: $::name: $text ([expr {[clock seconds] - $::started}] s)"
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "port_timing: $::name: cannot read $path"
    exit 1
  }
}

# Read the corner's libraries and the design, either the signed-off layout or a wrapper around a timing model
suppress_msg 1212
foreach lib $::env(PORT_LIBS) {
  need_file $lib
  read_liberty $lib
}
if {[info exists ::env(PORT_ODB)]} {
  need_file $::env(PORT_ODB)
  need_file $::env(PORT_SPEF)
  read_db $::env(PORT_ODB)
  read_spef $::env(PORT_SPEF)
} else {
  need_file $::env(PORT_NETLIST)
  read_verilog $::env(PORT_NETLIST)
  link_design $::env(PORT_TOP)
}
progress "read [llength $::env(PORT_LIBS)] libraries and the design"

# Read the constraints in this mode as sign-off does: the clocks through the built trees, on-chip variation, and
# recovery, removal and clock gating checks
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
need_file $::env(PORT_SDC)
source $::env(PORT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because loads set by the constraints are timed wrongly until then
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
}
progress "read $::env(PORT_SDC) in $mode mode"

# Record the register that each port budget counts from, with its clock's early and late arrival
set out [open $::env(PORT_OUT) w]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    puts $out [join [list reference $clock [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]] \t]
  }
}

# Write the constraints as read, for the arrivals to be put in
if {[info exists ::env(PORT_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 6 $::env(PORT_WRITE_SDC)
}

# Record the worst slack of every port, rising and falling, late and early. The clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  set direction [get_property $port direction]
  set row [list slack $port_name $direction]
  if {$direction eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  # Mark a port that case analysis holds or that reaches no register, whose slack reads 0 or the port delay although
  # nothing is timed
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend row constant constant constant constant
  } elseif {![llength $reached]} {
    lappend row unused unused unused unused
  } else {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $property]
    }
  }
  puts $out [join $row \t]
  incr count
}
puts $out [join [list worst [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]] \t]
close $out
progress "wrote the slack of $count ports to $::env(PORT_OUT)"
