# Top final report hook

# Give M8 and M9 the resistance of the extraction rules. The platform leaves them at none, and the drop analysis of
# the final report stops on the grid's straps there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147

# Put the slices' keep-out obstructions back as the final DEF is written. The stock step saves the database with
# them, then deletes every routing obstruction before it writes the DEF, and offers no hook in between.
source $::env(TOP_DIR)/keepouts.tcl
proc restore_keepout_obstructions {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  dict for {name box} [slice_keepouts] {
    lassign $box x0 y0 x1 y1
    foreach layer_name $::keepout_layers {
      set layer [$tech findLayer $layer_name]
      set present 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] eq $layer && [$shape xMin] <= $x0 && [$shape yMin] <= $y0
            && [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
          set present 1
        }
      }
      if {!$present} {
        odb::dbObstruction_create $block $layer {*}$box
        incr restored
      }
    }
  }
  puts "pre_final_report: $restored keep-out obstructions restored for the DEF"
  trace remove execution write_def enter restore_keepout_obstructions
}
trace add execution write_def enter restore_keepout_obstructions
