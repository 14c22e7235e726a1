# Placement blockages

# Keep logic out of the south mouth of each line-buffer channel, where every read leaves toward the filters.
# The blockage is soft, so repair can still put buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lbufs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [string match u_lbuf_* [$inst getName]]} {
    lappend lbufs [list [[$inst getBBox] xMin] $inst]
  }
}
set mouth_above [expr {round(6.0 * $dbu)}]
set mouth_below [expr {round(4.0 * $dbu)}]
foreach {west east} [lsort -integer -index 0 $lbufs] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  set bottom [$west_box yMin]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [expr {$bottom - $mouth_below}] \
    [$east_box xMin] [expr {$bottom + $mouth_above}]]
  $blockage setSoft
  puts "Placement: soft blockage at the mouth of the channel [[lindex $west 1] getName] - [[lindex $east 1] getName]"
}
