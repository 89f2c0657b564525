# Route lookup engine top constraints

# Pick the mode
# The layout flow reads these constraints without a mode. It then gets the at-speed clocks with scan_en and test mode
# left free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func mbist shift capture}} {
  error "rlu_top.sdc: unknown mode $sdc_mode"
}
set at_speed [expr {$sdc_mode in {flow func mbist}}]

# Clocks
# The 1.3 GHz grade's constraints set ::rlu_core_period before they read this file.
if {$at_speed} {
  set core_period 833
  if {[info exists ::rlu_core_period]} {
    set core_period $::rlu_core_period
  }
  set register_period 10000
  set jtag_period 20000
} else {
  set core_period 10000
  set register_period 10000
  set jtag_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name csr_clk -period $register_period [get_ports csr_clk]
create_clock -name tck -period $jtag_period [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Case analysis
set scan_value [expr {$sdc_mode eq "shift"}]
set test_value [expr {!$at_speed}]
# Hold scan_en at the mode's value, because the tester keeps it steady through each shift and capture and the
# functional modes never raise it.
if {$sdc_mode ne "flow"} {
  set_case_analysis $scan_value [get_ports scan_en]
}

# Find the TAP's test mode register
set test_mode_register {}
foreach register [all_registers -cells] {
  if {[string match *u_tap*test_mode* [get_full_name $register]]} {
    lappend test_mode_register $register
  }
}
if {[llength $test_mode_register] != 1} {
  error "rlu_top.sdc: expected one test mode register, found [llength $test_mode_register]"
}
set test_mode_pin [get_pins -of_objects $test_mode_register -filter "direction == output"]
# Hold the TAP's test mode at the mode's value, because only the SCAN_MODE instruction sets it and the tester loads
# that before any pattern. The kit's flops with a clear drive only QN, so the held value is inverted on such a pin.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$test_value ^ ([get_property $test_mode_pin lib_pin_name] eq "QN")}] $test_mode_pin
}

# Port drivers and loads
# Leave the ports undriven when the timing views are written, because the model would otherwise count the clock
# port's driver into every arc.
if {![info exists ::sdc_for_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival csr_clk]
set jtag_outside [at_mean_arrival tck]
if {$at_speed} {
  set request_budget 375
  set response_budget 330
  set register_budget 5000
} else {
  set request_budget [expr {0.2 * $core_period}]
  set response_budget [expr {0.2 * $core_period}]
  set register_budget [expr {0.2 * $register_period}]
}

# Lookup ports
set request_ports [get_ports {req0_valid req0_data* rsp0_ready req1_valid req1_data* rsp1_ready}]
set response_ports [get_ports {req0_ready rsp0_valid rsp0_data* req1_ready rsp1_valid rsp1_data*}]
set_input_delay {*}$core_outside -max $request_budget $request_ports
set_input_delay {*}$core_outside -min 0 $request_ports
set_output_delay {*}$core_outside -max $response_budget $response_ports
set_output_delay {*}$core_outside -min 0 $response_ports

# Register port
set command_ports [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set answer_ports [get_ports {csr_ack csr_err csr_rdata*}]
set_input_delay {*}$register_outside -max $register_budget $command_ports
set_input_delay {*}$register_outside -min 0 $command_ports
set_output_delay {*}$register_outside -max $register_budget $answer_ports
set_output_delay {*}$register_outside -min 0 $answer_ports

# JTAG ports
# Time trst_n against tck like tms, because the tester releases it on the JTAG clock and the TAP takes it directly.
# The tdo budget counts from the rising edge that the tester samples on, half a period after the TAP launches it.
set jtag_budget [expr {0.2 * $jtag_period}]
set_input_delay {*}$jtag_outside -max $jtag_budget [get_ports {tms tdi trst_n}]
set_input_delay {*}$jtag_outside -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$jtag_outside -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag_outside -min 0 [get_ports tdo]

# Core and register-port resets

# Collect the clear pins of one reset synchronizer
proc reset_synchronizer_pins {instance} {
  set pins {}
  foreach pin [all_registers -async_pins] {
    if {[string match $instance* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the timing views the scan modes' delays on the resets, so that the one model keeps the resets' hold arcs,
# which shift and capture time
if {$at_speed && ![info exists ::sdc_for_views]} {
  # Bound rst_n to one core period at its reset synchronizer and drop its removal check, because it is asynchronous at
  # the pin and the synchronizer's second stage absorbs a release that lands near the edge. The bound names the
  # synchronizer alone, so that synthesis, which does not carry case analysis through logic, leaves the scan bypass free.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [reset_synchronizer_pins u_core_reset]
  set_false_path -hold -from [get_ports rst_n]
  # Bound csr_rst_n to one register-port period and drop its removal check, for the same reasons in the csr_clk domain.
  set_max_delay $register_period -ignore_clock_latency -from [get_ports csr_rst_n] \
    -to [reset_synchronizer_pins u_register_reset]
  set_false_path -hold -from [get_ports csr_rst_n]
} else {
  set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$register_outside -max [expr {0.2 * $register_period}] [get_ports csr_rst_n]
  set_input_delay {*}$register_outside -min 0 [get_ports csr_rst_n]
}

# Crossings between the asynchronous clocks
# In func and MBIST the crossings below drop hold. Shift and capture run every clock at the same 10 ns and time hold
# across them, where the read-back from u_table_ctrl_core.table_rdata into u_table_ctrl_csr.csr_rdata held 5.0 ps
# short at FF on a layout whose repair had not seen that check. The layout flow therefore keeps the crossings' hold
# checks, so that its repair covers what the scan modes time, and drops only the at-speed setup bound's hold.
set drop_crossing_hold [expr {$sdc_mode in {func mbist}}]
if {$at_speed} {
  # Bound the table controller's command and request level to one core period and drop hold. The level crosses through
  # a two-flop synchronizer, and the command is used only after it, so it must settle within the synchronizer's delay.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
  if {$drop_crossing_hold} {
    set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
  }
  # Bound the acknowledge and status levels and the read-back to one core period and drop hold. The levels cross
  # through two-flop synchronizers, and the read-back is taken only after the acknowledge.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
  if {$drop_crossing_hold} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
  }
  # Bound the MBIST start level to one core period and drop hold, because it crosses through a two-flop synchronizer.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  if {$drop_crossing_hold} {
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  }
  # Bound the MBIST done level and the fail map to half a JTAG period and drop hold. The done level crosses through a
  # two-flop synchronizer, and the fail map is captured only once the synchronized done is set, at least one whole tck
  # period after the map settled, so half a period leaves margin and lets the map cross the die from both rows.
  set_max_delay [expr {0.5 * $jtag_period}] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  if {$drop_crossing_hold} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  }
}

# Scan ports, against the core clock in every mode
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
