# Slice global route hook

# Constrain the repair after global routing as after the tree. Estimate the wires first, so that the mean clock
# arrival that the port budgets count from is measured on them.
estimate_parasitics -placement
source $::env(SLICE_DIR)/repair_constraints.tcl
