# Static test mode for the layout flow

# Drop the paths from the TAP's test mode register while the flow leaves it free. Every signed-off mode holds it by
# case analysis, and timed here it would pull the scan bypass of the core reset from the TAP at the east end to
# every register within one core period.
set test_mode_registers {}
foreach register [all_registers -cells] {
  if {[string match *u_tap*test_mode* [get_full_name $register]]} {
    lappend test_mode_registers $register
  }
}
if {[llength $test_mode_registers] != 1} {
  error "static_test_mode: expected one test mode register, found [llength $test_mode_registers]"
}
set_false_path -from $test_mode_registers
