# Top final report hook with monitor corridors

source $::env(TOP_DIR)/pre_final_report.tcl

# Put the corridors' obstructions back as the final DEF is written, for the same reason as the keep-outs'
source $::env(TOP_DIR)/corridors.tcl
proc restore_corridor_obstructions {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  dict for {name corridor} [slice_corridors] {
    lassign $corridor side box
    lassign $box x0 y0 x1 y1
    foreach layer_name $::env(MONITOR_CORRIDOR_LAYERS) {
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
  puts "pre_final_report: $restored corridor obstructions restored for the DEF"
  trace remove execution write_def enter restore_corridor_obstructions
}
trace add execution write_def enter restore_corridor_obstructions
