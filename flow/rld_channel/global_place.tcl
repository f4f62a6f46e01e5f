source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_1_scan_swap.odb] slow $func_sdc
set block [ord::get_db_block]

# regional gate
# u_core_gate stands in the top row under the core_clk pin, where its gated
# tree begins, and keeps that place through placement. Its enable register
# and the logic around it follow.
set gate [$block findInst u_core_gate/u_icg]
if {$gate eq "NULL"} {
  error "no u_core_gate/u_icg"
}
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set site [[$top_row getSite] getWidth]
lassign [$top_row getOrigin] row_x row_y
set width [[$gate getMaster] getWidth]
set height [[$gate getMaster] getHeight]
set centre [expr {round(([$pin xMin] + [$pin xMax] - $width) / 2.0 - $row_x) / $site * $site + $row_x}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] yMax] > $row_y} {
    lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
for {set step 0} {$step < 200} {incr step} {
  set x [expr {$centre + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
  set free 1
  foreach span $taken {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
      set free 0
    }
  }
  if {$free} {
    break
  }
}
$gate setOrient [$top_row getOrient]
$gate setLocation $x $row_y
$gate setPlacementStatus FIRM

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db [file join $build_dir 4_2_global_place.odb]
