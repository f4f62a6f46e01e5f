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
    if {![regexp $pattern [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} {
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
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set west [microns [[[$block findInst u_channel0] getBBox] xMin]]
set east [microns [[[$block findInst u_channel3] getBBox] xMax]]
set partition_top [microns [[[$block findInst u_channel0] getBBox] yMax]]

proc macro_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# placement guidance
# Each gated region is held together, so that the tree below its gate
# stays short. A bank takes the column of its macro pair down to the
# partitions, that is its channel and the strip below. The outer banks
# took the zones beside the band as well, and their trees came out 15 ps
# longer than the other banks'. Its macros join its group, since the
# placer sees no fixed cell inside a region that is not a member. The
# sequencer and gate control take the trunk gap between banks 3 and 4 and
# the centre of the strip below it. The solver and the ring master's ring_clk
# side keep the south corners beside their pins.
set band_bottom [lindex [macro_box u_bank0/u_sram0/u_macro] 1]
set strip_bottom [expr {$partition_top + $macro_halo}]

# ring master, split by clock
# Its core side (the register bus on the sequencer's clock and the request
# synchronizer) joins the sequencer, since the bus reaches every unit, and
# its ring_clk side stays at the west pins. A register belongs to the core
# side unless it hangs on the ring clock mux, and logic goes with the core
# side where it feeds a core-side register.
set ring_core {}
set visited [dict create]
set stack {}
foreach inst [members {^u_ring/}] {
  set clock [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match u_ring_clk_mux/* [[$driver getInst] getName]]} {
    continue
  }
  dict set visited [$inst getName] 1
  lappend stack $inst
}
while {[llength $stack]} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  lappend ring_core $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $visited [$source getName]] || ![string match u_ring/* [$source getName]] || [[$source getMaster] isSequential]} {
      continue
    }
    dict set visited [$source getName] 1
    lappend stack $source
  }
}

# Logic that carries core-side registers only to other units joins the core
# side as well. The inverter behind the QN of u_node's reg_valid, left on
# the ring side, took the register bus to the west corner and back (setup
# -103.6 ps at SS after the tree).
set ring_cone [dict create]
set stack [lmap inst [members {^u_ring/}] {expr {[[$inst getMaster] isSequential] && ![dict exists $visited [$inst getName]] ? $inst : [continue]}}]
while {[llength $stack]} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $ring_cone [$source getName]] || ![string match u_ring/* [$source getName]] || [[$source getMaster] isSequential]} {
      continue
    }
    dict set ring_cone [$source getName] 1
    lappend stack $source
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [members {^u_ring/}] {
    set name [$inst getName]
    if {[dict exists $visited $name] || [dict exists $ring_cone $name] || [[$inst getMaster] isSequential]} {
      continue
    }
    set core_driven 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $visited [[$driver getInst] getName]]} {
        set core_driven 0
        break
      }
    }
    if {$core_driven} {
      dict set visited $name 1
      lappend ring_core $inst
      set changed 1
    }
  }
}

set ring_side [lmap inst [members {^u_ring/}] {expr {[dict exists $visited [$inst getName]] ? [continue] : $inst}}]
puts [format "ring master: %d cells on the core side, %d on the ring side" [llength $ring_core] [llength $ring_side]]

set sequencer_west [expr {[lindex [macro_box u_bank3/u_sram1/u_macro] 2] + $pair_gap / 2}]
set sequencer_east [expr {[lindex [macro_box u_bank4/u_sram0/u_macro] 0] - $pair_gap / 2}]
# The core reset synchronizer and the reset distribution registers join
# them. They share the ungated clock branch with the gate control, and
# placed 80 um east of it they made that branch's latest register 27 ps
# later than the rest.
set reset_registers [members {^(u_core_reset_sync/|gate_rst_n|core_rst_dist_n)}]
guide sequencer [concat [members {^u_(sequencer|gate_ctrl)/}] $ring_core $reset_registers] [list $sequencer_west $strip_bottom $sequencer_east $core_north]

for {set bank 0} {$bank < 8} {incr bank} {
  set west_macro [$block findInst u_bank$bank/u_sram0/u_macro]
  set east_macro [$block findInst u_bank$bank/u_sram1/u_macro]
  set x0 [expr {[lindex [macro_box [$west_macro getName]] 0] - $pair_gap / 2}]
  set x1 [expr {[lindex [macro_box [$east_macro getName]] 2] + $pair_gap / 2}]
  guide bank$bank [concat [members "^u_bank$bank/"] $west_macro $east_macro] [list $x0 $strip_bottom $x1 $core_north]
}

# The solver's region is the top's largest and stands furthest from the
# trunk's centre. Spread over the whole corner (38% density), its tree set
# the top's insertion, so it is held to the corner's north part at the
# density of a bank's column.
set solver_cells [members {^u_(solver|result)/}]
set solver_height [expr {min($partition_top - $core_south, [cell_area $solver_cells] / 0.55 / ($core_east - $east - $macro_halo))}]
guide solver_corner $solver_cells [list [expr {$east + $macro_halo}] [expr {$partition_top - $solver_height}] $core_east $partition_top]
# The ring_clk side is a few hundred small cells, so its guide is a box
# at the ring pins sized to half density, which keeps its wires and the
# ring_clk tree short. The rest of the corner is left to port, repair and
# hold buffers.
set ring_area [expr {2.0 * [cell_area $ring_side]}]
set ring_height 24.0
set ring_width [expr {max(6.0, $ring_area / $ring_height)}]
set ring_bottom [expr {$core_south + 12.0}]
guide ring_corner $ring_side [list $core_west $ring_bottom [expr {$core_west + $ring_width}] [expr {$ring_bottom + $ring_height}]]

# The placer counts every placement blockage as fixed area inside each
# region, which leaves a small region with none and makes it diverge
# (GPL-0305). The channels' soft blockages are therefore lifted for global
# placement and laid again after it.
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -skip_io -density $place_density
foreach box $channel_blockages {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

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
