# Slice clock balance

# Read the slice's insertion delay from the max_clock_tree_path arc of its
# timing model, the first of the libraries given
proc slice_insertion_delay {libraries} {
  foreach library $libraries {
    if {![string match *rlu_slice* [file tail $library]]} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {[regexp {max_clock_tree_path[^\}]*values\s*\(\s*"\s*([-0-9.eE]+)} $text -> delay]} {
      return $delay
    }
    error "slice_clock: $library has no max_clock_tree_path arc"
  }
  error "slice_clock: no slice timing model among the libraries"
}

# Compare the clock inside each slice with the mean of the top's registers
proc report_slice_balance {delay corner} {
  set mean [mean_clock_arrival clk $corner]
  puts [format "slice_clock: top registers' mean clock arrival %.1f ps at %s" $mean $corner]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rlu_slice" *] -filter "name == clk"] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "slice_clock: no arrival at [get_full_name $pin]"
      continue
    }
    set inner [expr {($early + $late) / 2 + $delay}]
    puts [format "slice_clock: %-14s pin %6.1f ps, inner %6.1f ps, %+6.1f ps from the registers" \
      [get_full_name $pin] [expr {($early + $late) / 2}] $inner [expr {$inner - $mean}]]
  }
}
