# Route lookup slice constraints

# Pick the mode
# The layout flow reads these constraints without a mode. It then gets the at-speed clock with scan_en, test_mode and
# the collar select left free, so that repair also sees the shift and MBIST paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func mbist shift capture}} {
  error "rlu_slice.sdc: unknown mode $sdc_mode"
}

set at_speed [expr {$sdc_mode in {flow func mbist}}]

# Core clock
# The 1.3 GHz grade's constraints set ::rlu_core_period before they read this file.
if {$at_speed} {
  set core_period 833
  if {[info exists ::rlu_core_period]} {
    set core_period $::rlu_core_period
  }
} else {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% each way, because their views are typical only
set sram_cells [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_128x64 */fakeram_256x64 */fakeram7_256x34}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Case analysis
set scan_value [expr {$sdc_mode eq "shift"}]
set test_value [expr {!$at_speed}]
# Hold scan_en at the mode's value, because the tester keeps it steady through each shift and capture and the
# functional modes never raise it.
if {$sdc_mode ne "flow"} {
  set_case_analysis $scan_value [get_ports scan_en]
}
# Hold test_mode at the mode's value, because the top drives it from a TAP register that changes only between modes.
if {$sdc_mode ne "flow"} {
  set_case_analysis $test_value [get_ports test_mode]
}

# Find the collar select register of the MBIST controller
set collar_select {}
foreach register [all_registers -cells] {
  if {[string match *u_mbist*collar_select* [get_full_name $register]]} {
    lappend collar_select $register
  }
}
if {[llength $collar_select] != 1} {
  error "rlu_slice.sdc: expected one collar select register, found [llength $collar_select]"
}
set collar_select_pin [get_pins -of_objects $collar_select -filter "direction == output"]
if {$sdc_mode eq "func"} {
  # Hold the collars on the functional path in func, because MBIST never runs there and its paths are timed in mbist.
  # The kit's usable flops drive only QN, so the held value is inverted on such a pin.
  set_case_analysis [expr {[get_property $collar_select_pin lib_pin_name] eq "QN"}] $collar_select_pin
}

# Port drivers and loads
if {![info exists ::sdc_for_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.35 * $core_period}]

# Reset from the top, registered at the slice edge
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Operation bus from the issue register
set operation_ports [get_ports {op_valid op_kind* op_port op_lane op_data*}]
set_input_delay {*}$outside -max $port_budget $operation_ports
set_input_delay {*}$outside -min 0 $operation_ports

# Results and table read-back to the response merge
set result_ports [get_ports {res_valid res_port res_lane res_data* tab_rvalid tab_rdata*}]
set_output_delay {*}$outside -max $port_budget $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# MBIST start and status to the sequencer
set_input_delay {*}$outside -max $port_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $port_budget [get_ports {bist_done bist_fail_map*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail_map*}]

# Scan chains
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# Give scan_out a tenth of the period at speed, because each chain ends in a lockup latch that launches on the falling
# edge, and the top's first segment flop stands beside the pin.
if {$at_speed} {
  set scan_out_budget [expr {0.1 * $core_period}]
} else {
  set scan_out_budget $port_budget
}
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
