# Top fill hook

# Open the scan input rows to the fill cells. Their blockages kept placement and repair out of the rows, and the
# gaps between the buffers must still be filled for the rails and wells to run through.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[string match scan_row_* [$row getName]] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
        && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "pre_fillcell: $opened scan input row blockages removed"
