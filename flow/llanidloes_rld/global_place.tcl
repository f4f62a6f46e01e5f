source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_1_scan_swap.odb] slow $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc members {pattern} {
  return [lmap inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set inst
  }]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc guide {name insts box} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "%s: %.1f um2 of cells in %.1f x %.1f um" $name [cell_area $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set core [$block getCoreArea]
set west [microns [[[$block findInst u_channel0] getBBox] xMin]]
set east [microns [[[$block findInst u_channel3] getBBox] xMax]]
set partition_top [microns [[[$block findInst u_channel0] getBBox] yMax]]

# placement guidance
# Left free, the solver spread over both corners and the strip, so the
# solver and the result stream are held to the south-east corner beside the
# result pins. Once they were, the ring master moved east beside them, so it
# is held to the south-west corner beside the ring pins.
# A region in the strip for the sequencer made the placer diverge
# (GPL-0305), so the sequencer is left free.
guide solver_corner [members {^u_(solver|result)/}] \
  [list [expr {$east + $macro_halo}] [microns [$core yMin]] [microns [$core xMax]] $partition_top]
guide ring_corner [members {^u_ring/}] \
  [list [microns [$core xMin]] [microns [$core yMin]] [expr {$west - $macro_halo}] $partition_top]

global_placement -timing_driven -skip_io -density $place_density

# The region only guides global placement. Legalization would keep every
# other cell out of it, port and repair buffers too, so it goes now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db [file join $build_dir 4_2_global_place.odb]
