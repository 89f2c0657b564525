# Synthesis of one level

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out $out/reports

# Slow-corner cells, then the macros
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Bar cells without a scan twin and the kit's crowded sizes
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register under its own name and polarity, so that the sign-off checks and scan find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price fast cells so that SLVT goes only where time is short
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set_thread_count $::env(NUM_CORES)

# Read the design and its functional constraints
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the stages for the equivalence check
synthesize -stages $out/stages
puts "synth: writing $out/$top.v"
write_netlist $out/$top.v

# Report
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/reports/paths.rpt
report_results
