# Slice final report hook

# Tell whether a database box covers another box given in dbu
proc covers_box {shape box} {
  lassign $box x0 y0 x1 y1
  expr {[$shape xMin] <= $x0 && [$shape yMin] <= $y0 && [$shape xMax] >= $x1 && [$shape yMax] >= $y1}
}

# Put the keep-out's routing obstructions back as the final DEF is written. The stock step saves the database
# with them, then deletes every routing obstruction before it writes the DEF, and offers no hook in between.
proc restore_keepout_obstructions {args} {
  set block [ord::get_db_block]
  set box [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }]
  set restored 0
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set present 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $layer && [covers_box $shape $box]} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $layer {*}$box
      incr restored
    }
  }
  puts "pre_final_report: keep-out obstructions restored for the DEF on $restored layers"
  trace remove execution write_def enter restore_keepout_obstructions
}
trace add execution write_def enter restore_keepout_obstructions

# Check that the placement blockage is still there
set keepout [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }]
set covered 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[covers_box [$blockage getBBox] $keepout]} {
    set covered 1
  }
}
if {!$covered} {
  error "pre_final_report: no placement blockage covers the keep-out $::env(KEEPOUT_AREA)"
}
puts "pre_final_report: keep-out placement blockage present"
