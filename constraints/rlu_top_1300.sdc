# Route lookup engine top constraints, 1.3 GHz grade

# Read the top's constraints at the grade's core period
# The layout flow reads a copy of this file from its results folder, where the shared file is found through
# PROJECT_DIR instead.
set ::rlu_core_period 769
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir rlu_top.sdc]]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}
source [file join $constraints_dir rlu_top.sdc]
unset ::rlu_core_period
