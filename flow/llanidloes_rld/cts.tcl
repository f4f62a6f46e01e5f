source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_place.odb] {slow fast} $func_sdc
# The trunk is routed on M6 and M7 at twice the width (global_route.tcl).
# Its clock wires are estimated at what the extracted branches of the
# routed top gave per micron: 13.2 to 13.3 ohm and 0.167 fF on the branches
# of 192 and 227 um (5_3_fill.spef of runs/llanidloes_rld_closure.rst). The
# estimate of half of M6's resistance, used before, read the long branches
# 25 to 31 ps early. The trees below the gates are short, so the same
# figures serve for them.
set_wire_rc -clock -resistance 0.0132 -capacitance 0.167
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  return [box_centre [$iterm getBBox]]
}

# a buffer ahead of one input, placed beside it
proc delay_before {iterm name master} {
  set net [$iterm getNet]
  lassign [pin_location $iterm] x y
  set buffer [new_buffer $name $master $x $y]
  set output [clock_net ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [box_centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# registers and buffers below a clock net, through buffers only
proc clock_branch {net} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lassign [clock_branch [$output getNet]] below_registers below_buffers
      lappend registers {*}$below_registers
      lappend buffers {*}$below_buffers
    }
  }
  return [list $registers $buffers]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc late_latency {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [arrival [$inst getName]/CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# strip between partitions and macros
set core [$block getCoreArea]
set partition_top [[[$block findInst u_channel0] getBBox] yMax]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
set strip_y [expr {($partition_top + $band_bottom) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_width [$core dx]

# macro clock pins off the tree
# The tree builder puts macros on a tree of their own, so the SRAM clock
# pins are taken off their bank's net here and joined to its leaves after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match */u_icg [$inst getName]]} {
    lappend gates $inst
  }
}

# remote units on a gate
# A unit whose registers stand away from the rest of its gate's region,
# such as the ring master's core side on the sequencer's gate or a scan
# lockup latch beside another unit, gets a buffer of its own at its
# centroid, fed by a second one beside the gate. The tree builder would put
# the feed on a macro tree of its own and a buffer ahead of the region's
# registers, so the feed is joined to the gate only after the trees are
# built, and its branch is then padded to the region's latency.
set remote_taps {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      regsub {/.*} [$inst getName] {} unit
      dict lappend groups $unit $iterm
    }
  }
  set main ""
  dict for {unit iterms} $groups {
    if {$main eq "" || [llength $iterms] > [llength [dict get $groups $main]]} {
      set main $unit
    }
  }
  lassign [centroid [lmap iterm [dict get $groups $main] {$iterm getInst}]] main_x main_y
  dict for {unit iterms} $groups {
    lassign [centroid [lmap iterm $iterms {$iterm getInst}]] x y
    if {$unit eq $main || abs($x - $main_x) + abs($y - $main_y) < 60 * $dbu} {
      continue
    }
    set tap [new_buffer [$net getName]_tap_$unit BUFx12_ASAP7_75t_L $x $y]
    set tap_net [clock_net [$tap getName]_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm Y] connect $tap_net
    set feed [new_buffer [$net getName]_feed_$unit BUFx12_ASAP7_75t_L $main_x $main_y]
    set feed_net [clock_net [$feed getName]_net]
    [$feed findITerm Y] connect $feed_net
    [$tap findITerm A] connect $feed_net
    lappend remote_taps [list $gate $tap $feed]
    puts [format "%s: %d registers of %s on a branch of their own" [$gate getName] [llength $iterms] $unit]
  }
}

# regional gates, each at the centroid of the registers left on its output,
# with the enable register in the row below and the cell between them beside it
# The RTL's ICGx2 gives the region's tree a slow first stage, so each gate
# takes the kit's LVT ICGx5 of the same function.
set gate_master ICGx5_ASAP7_75t_L
set gate_enables {}
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_master]
  set prefix [string range [$gate getName] 0 end-6]
  set enable [lindex [lmap inst [$block getInsts] {
    expr {[string first $prefix/enable_q [$inst getName]] == 0 ? $inst : [continue]}
  }] 0]
  set registers [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? [$iterm getInst] : [continue]}
  }]
  lassign [centroid $registers] x y
  set y [expr {round($y / $row) * $row}]
  $gate setLocation [expr {round($x)}] $y
  $gate setPlacementStatus PLACED
  $enable setLocation [expr {round($x)}] [expr {$y - $row}]
  $enable setPlacementStatus PLACED
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ne $enable} {
    [$driver getInst] setLocation [expr {round($x)}] [expr {$y + $row}]
    [$driver getInst] setPlacementStatus PLACED
  }
  dict set gate_enables [$gate getName] $enable
}
puts "[llength $gates] regional gates"

# the ring clock mux's select inverter beside its clock cell
set ring_mux [$block findInst u_ring_clk_mux/u_mux]
lassign [$ring_mux getLocation] x y
[$block findInst u_ring_clk_mux/u_select_inv] setLocation $x $y
[$block findInst u_ring_clk_mux/u_select_inv] setPlacementStatus PLACED
foreach item $remote_taps {
  lassign $item gate tap feed
  lassign [$gate getLocation] x y
  $feed setLocation $x [expr {$y + 2 * $row}]
}
detailed_placement
foreach item $remote_taps {
  foreach inst [lrange $item 1 2] {
    $inst setPlacementStatus FIRM
  }
}

# root mux and root buffer under the core_clk pin
# The mux's clock cell takes the LVT variant of the RTL's RVT AO22x2.
[$block findInst u_core_clk_mux/u_mux] swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [lindex [box_centre $pin_box] 0]
set core_north [$core yMax]
foreach inst [$block getInsts] {
  if {[string match u_core_clk_mux/* [$inst getName]]} {
    $inst setLocation $pin_x [expr {$core_north - $row}]
    $inst setPlacementStatus PLACED
  }
}

# the scan clock's port path in inverter pairs
# The port buffer and the wire buffers that repair_design puts on scan_clk
# pass a fall more slowly than a rise, by an amount that differs between
# corners (11.3 ps at SS and 3.2 ps at FF of the 28.9 and 18.4 ps by which
# the falling edge reached a partition's pin behind the rising one on the
# working build of f5191cc). The partitions' lockup latches open on the
# falling edge, and one late fall latency in the partition's shift SDC
# could not bound that shift at both corners. An inverter passes each edge
# of the clock once as a rise and once as a fall at the next, so the chain's
# buffers become inverters of the same flavour in pairs from its end; the
# port buffer stays where their number is odd. Swapped on the routed
# working build, the pair took the fall's lag at the pin to 14.3 ps at SS
# and 13.9 ps at FF.
# The inverters' delay follows their input slew more than a buffer's, so
# the early and late arrivals spread wider (at the mux 21.3 ps against
# 15.0 ps at FF), which the scan ports' hold repair in shift meets.
set scan_path {}
set net [[$block findBTerm scan_clk] getNet]
while {1} {
  set net_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $net_loads] != 1} {
    break
  }
  set inst [[lindex $net_loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend scan_path $inst
  set net [[$inst findITerm Y] getNet]
}
set inverted [lrange $scan_path [expr {[llength $scan_path] % 2}] end]
if {[llength $inverted] < 2} {
  error "scan_clk port path: [llength $scan_path] buffers, no pair to turn into inverters"
}
foreach inst $inverted {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  $inst swapMaster [$db findMaster INVx13_ASAP7_75t_$flavour]
}
puts "scan_clk port path: [llength $inverted] of [llength $scan_path] buffers now inverters ([join [lmap inst $inverted {$inst getName}] {, }])"

# trunk
# A spine runs down the trunk gap from the root buffer under the pin to a
# driver at the centre of the strip. That driver feeds one branch buffer for
# each gate and partition pin, all at the centre, and each branch drives a
# single wire to its endpoint. Every path then passes the same buffers, the
# branches differ only in wire, and the balance below evens them out with
# delay cells at the near endpoints. The sequencer's gate, which stands in
# the trunk gap, takes a branch like the others: hung on the spine, it
# needed four delay cells, whose delay falls faster from SS to FF than the
# other paths' and left it 14 ps ahead of every other endpoint at FF. The trunk nets are the only nets routed
# as clocks, on M6 and M7 at twice the width and spacing (global_route.tcl).
set root_buffer BUFx16f_ASAP7_75t_$clock_flavour
set trunk_buffer BUFx16f_ASAP7_75t_$clock_flavour
set tap_buffer BUFx12f_ASAP7_75t_$clock_flavour
set long_branch 150.0
set long_branch_buffer BUFx24_ASAP7_75t_$clock_flavour
set long_branch_repeater BUFx16f_ASAP7_75t_$clock_flavour
set root_net [$block findNet core_clk_root]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
  $iterm disconnect
}
set root [new_buffer trunk_root $root_buffer $pin_x [expr {$core_north - 3 * $row}]]
[$root findITerm A] connect $root_net
set spine_net [clock_net trunk_spine]
[$root findITerm Y] connect $spine_net
# The centre is two drivers, one for the branches of each side. One driver
# took 32 ps at SS with the inputs of all fifteen branch buffers on its
# output.
set centre [new_buffer trunk_centre $trunk_buffer $pin_x $strip_y]
[$centre findITerm A] connect $spine_net
set centre_net [clock_net trunk_centre_net]
[$centre findITerm Y] connect $centre_net
set centre_east [new_buffer trunk_centre_east $trunk_buffer $pin_x $strip_y]
[$centre_east findITerm A] connect $spine_net
set centre_east_net [clock_net trunk_centre_east_net]
[$centre_east findITerm Y] connect $centre_east_net
set trunk [list $root $centre $centre_east]

set endpoints {}
set ungated {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst in $gates} {
    set index [llength $endpoints]
    lassign [pin_location $iterm] x y
    set master [expr {abs($x - $pin_x) + abs($y - $strip_y) > $long_branch * $dbu ? $long_branch_buffer : $trunk_buffer}]
    set branch [new_buffer trunk_branch_$index $master $pin_x $strip_y]
    [$branch findITerm A] connect [expr {$x < $pin_x ? $centre_net : $centre_east_net}]
    set branch_net [clock_net trunk_branch_${index}_net]
    [$branch findITerm Y] connect $branch_net
    lappend trunk $branch
    # A long branch takes a repeater halfway, which halves the wire's own
    # RC delay (some 43 ps on 200 um of the trunk's wire at SS).
    if {$master eq $long_branch_buffer} {
      set repeater [new_buffer trunk_repeater_$index $long_branch_repeater \
        [expr {($pin_x + $x) / 2}] [expr {($strip_y + $y) / 2}]]
      [$repeater findITerm A] connect $branch_net
      set branch_net [clock_net trunk_repeater_${index}_net]
      [$repeater findITerm Y] connect $branch_net
      lappend trunk $repeater
    }
    if {[[$inst getMaster] isBlock]} {
      # The timer estimates a net into a partition's pin as a signal wire,
      # five times the trunk's resistance per micron, so the branch ends in
      # a buffer at the pin and only its last micron is estimated that way.
      lassign [pin_location $iterm] x y
      set tap [new_buffer trunk_tap_$index $tap_buffer $x $y]
      [$tap findITerm A] connect $branch_net
      set tap_net [clock_net trunk_tap_${index}_net]
      [$tap findITerm Y] connect $tap_net
      $iterm connect $tap_net
      lappend trunk $tap
    } else {
      $iterm connect $branch_net
    }
    lappend endpoints $iterm
  } elseif {$inst ni [dict values $gate_enables]} {
    lappend ungated $iterm
  }
}

# ungated registers (reset synchronizers, gate control) on a net of their own
lassign [centroid [lmap iterm $ungated {$iterm getInst}]] x y
set ungated_tap [new_buffer trunk_tap_ungated BUFx4_ASAP7_75t_L $x $y]
[$ungated_tap findITerm A] connect $centre_net
set ungated_net [clock_net core_clk_ungated]
[$ungated_tap findITerm Y] connect $ungated_net
foreach iterm $ungated {
  $iterm connect $ungated_net
}
lappend trunk $ungated_tap
puts "trunk of [llength $trunk] buffers, [llength $endpoints] endpoints, [llength $ungated] ungated registers"

detailed_placement
foreach inst [concat $trunk $gates [dict values $gate_enables]] {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk balance
# The partition's gate stands 27 ps behind its pin when the pin is driven
# by the SDC's BUFx4, and 4 ps behind it when driven by a trunk buffer, as
# here (its routed database timed without the driving cell).
# Timing the whole design takes most of a minute, so the delay buffers go
# in by count: first as many LVT buffers as fit in each endpoint's lead on
# the latest, by a first guess of their delay, then in rounds one more or
# one fewer by the delay measured on them, and then the last one moved a
# step along SLVT, LVT and RVT (some 6 to 12 ps apart) where 6 ps or more
# are missing or to spare. Every round is legalized before it is timed,
# since stacked buffers move.
set partition_gate_delay 4.0
set fast_delay BUFx2_ASAP7_75t_$clock_flavour
set fine_delay BUFx2_ASAP7_75t_L
set coarse_delay BUFx2_ASAP7_75t_R
set delay_ladder [list $fast_delay $fine_delay $coarse_delay]
proc gate_arrival {iterm} {
  set inst [$iterm getInst]
  set value [arrival [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] isBlock]} {
    set value [expr {$value + $::partition_gate_delay}]
  }
  return $value
}
proc buffer_delay {buffer} {
  set name [$buffer getName]
  return [expr {[arrival $name/Y] - [arrival $name/A]}]
}
proc arrivals {iterms} {
  set values [lmap iterm $iterms {gate_arrival $iterm}]
  puts [format "gate arrivals %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $values
}
# A partition's pin keeps its tap buffer as the last driver, so its delay
# cells go ahead of the tap. Behind a BUFx2 delay cell the pin had 63 ps of
# slew at SS, where the partition's models assume the tap's.
proc pad_point {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  return [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
}
set count 0
set values [arrivals $endpoints]
set target [tcl::mathfunc::max {*}$values]
set step 40.0
set padding {}
foreach iterm $endpoints value $values {
  puts [format "unbalanced arrival at %-36s %.1f ps" [[$iterm getInst] getName] $value]
  set buffers {}
  for {set index 0} {$index < round(($target - $value) / $step)} {incr index} {
    lappend buffers [delay_before [pad_point $iterm] trunk_delay_$count $fine_delay]
    incr count
  }
  lappend padding $buffers
}
for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set values [arrivals $endpoints]
  set changed 0
  set corrected {}
  foreach iterm $endpoints value $values buffers $padding {
    set early [expr {$target - $value}]
    set last [lindex $buffers end]
    set kind [expr {$last eq "" ? "" : [[$last getMaster] getName]}]
    if {$early > 0.6 * $step} {
      lappend buffers [delay_before [pad_point $iterm] trunk_delay_$count $fine_delay]
      incr count
      incr changed
    } elseif {$early < -0.6 * $step && $last ne ""} {
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      odb::dbInst_destroy $last
      foreach load [$output getITerms] {
        $load disconnect
        $load connect $input
      }
      odb::dbNet_destroy $output
      set buffers [lrange $buffers 0 end-1]
      incr changed
    } elseif {$early > 6 && $kind in [lrange $delay_ladder 0 end-1]} {
      $last swapMaster [$db findMaster [lindex $delay_ladder [expr {[lsearch $delay_ladder $kind] + 1}]]]
      incr changed
    } elseif {$early < -6 && $kind in [lrange $delay_ladder 1 end]} {
      $last swapMaster [$db findMaster [lindex $delay_ladder [expr {[lsearch $delay_ladder $kind] - 1}]]]
      incr changed
    }
    lappend corrected $buffers
  }
  set padding $corrected
  if {!$changed} {
    break
  }
}
foreach buffers $padding {
  lappend trunk {*}$buffers
}

# each enable register beside its gate, on the gate's input
# Each hangs behind a buffer of its own. Hung straight on a branch's long
# wire beside the gate, the register's pin made the placement estimate of
# that net read some 100 ps later and 380 ps of slew at the gate.
foreach gate $gates {
  set clock [[dict get $gate_enables [$gate getName]] findITerm CLK]
  $clock connect [[$gate findITerm CLK] getNet]
  delay_before $clock enable_feed_$count $fast_delay
  incr count
}
detailed_placement
estimate_parasitics -placement
foreach iterm $endpoints {
  puts [format "trunk arrival at %-36s %.1f ps" [[$iterm getInst] getName] [gate_arrival $iterm]]
}
# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# local trees
# Only the listed nets get a tree. The gated nets and the ungated branch
# start at their gate or tap, and ring_clk gets its own.
set local_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
lappend local_nets core_clk_ungated ring_clk_root
foreach item $remote_taps {
  lappend local_nets [[[lindex $item 1] findITerm Y] getNet] getName]
}
set tree_buffers [list BUFx12_ASAP7_75t_$clock_flavour BUFx16f_ASAP7_75t_$clock_flavour]
unset_dont_use $tree_buffers
clock_tree_synthesis -clk_nets [join $local_nets] -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_$clock_flavour -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20
set_dont_use $tree_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the nearest leaf of their bank's tree
foreach item $sram_clocks {
  lassign $item iterm net
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  foreach buffer [lindex [clock_branch $net] 1] {
    set output [[$buffer findITerm Y] getNet]
    if {![llength [lindex [clock_branch $output] 0]] || [llength [lindex [clock_branch $output] 1]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $iterm connect $best
}
estimate_parasitics -placement

# remote branches joined to their gates
foreach item $remote_taps {
  lassign $item gate tap feed
  [$feed findITerm A] connect [[$gate findITerm GCLK] getNet]
}
estimate_parasitics -placement

# region roots
# The tree builder starts each region with one buffer under its gate. In a
# region whose tree takes more than the plan's 150 ps from the gate's clock
# input to its mean leaf (the solver's took 170 ps routed, and set the top's
# insertion), that buffer is taken out, and the gate drives the buffers
# below it.
set tree_budget 150.0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    continue
  }
  set tree [expr {[late_latency [lindex [clock_branch $net] 0]] - [arrival [$gate getName]/CLK]}]
  if {$tree <= $tree_budget} {
    continue
  }
  set below [[$root findITerm Y] getNet]
  set moved 0
  foreach load [$below getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $net
      incr moved
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
  puts [format "%s: tree %.1f ps, its root buffer taken out, the gate drives %d loads" [$gate getName] $tree $moved]
}
estimate_parasitics -placement

# regions padded to within an allowance of the latest
# The trees below the gates differ in depth and spread. A region more than
# region_allowance ahead of the latest region's mean leaf latency takes as
# many RVT buffers after its gate as fit whole in the rest of its lead, so
# the regions stay within the allowance of each other without all of them
# growing to the latest. (Rounded up instead, the lead put one buffer on
# bank 7 whose routed delay, 50 ps, made it the latest region.) The
# partitions' flops keep the latency that their pins' trunk arrival gives
# them.
set region_allowance 15.0
proc delay_after {iterm name master} {
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  lassign [pin_location $iterm] x y
  set buffer [new_buffer $name $master $x $y]
  set output [clock_net ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}
set region_latency {}
foreach gate $gates {
  dict set region_latency [$gate getName] [late_latency [lindex [clock_branch [[$gate findITerm GCLK] getNet]] 0]]
}
set latest [tcl::mathfunc::max {*}[dict values $region_latency]]
foreach gate $gates {
  set lead [expr {max(0.0, $latest - $region_allowance - [dict get $region_latency [$gate getName]])}]
  puts [format "region below %-36s %.1f ps, %d delay buffers" [$gate getName] [dict get $region_latency [$gate getName]] [expr {int($lead / 26.0)}]]
  for {set index 0} {$index < int($lead / 26.0)} {incr index} {
    delay_after [$gate findITerm GCLK] pad_delay_$count $coarse_delay
    incr count
  }
}
detailed_placement
estimate_parasitics -placement

# the ring clock's root
# The ring clock mux, an AO22x2, drove the ring tree's two root buffers,
# 150 um apart, over one wire: 477 ps of slew at SS on the routed top. A
# SLVT BUFx16f beside the mux now drives that wire.
delay_after [[$block findInst u_ring_clk_mux/u_mux] findITerm Y] ring_clk_drive BUFx16f_ASAP7_75t_$clock_flavour
detailed_placement
estimate_parasitics -placement

# enable registers and the ungated branch, padded to their region's leaves
set pads {}
set all_gated {}
foreach gate $gates {
  set registers [lindex [clock_branch [[$gate findITerm GCLK] getNet]] 0]
  lappend all_gated {*}$registers
  set enable [dict get $gate_enables [$gate getName]]
  lappend pads [list [$enable findITerm CLK] $registers [list $enable]]
}
lappend pads [list [$ungated_tap findITerm A] $all_gated [lindex [clock_branch $ungated_net] 0]]
foreach item $remote_taps {
  lassign $item gate tap feed
  set registers [lindex [clock_branch [[$gate findITerm GCLK] getNet]] 0]
  lappend pads [list [$feed findITerm A] $registers [lindex [clock_branch [[$feed findITerm Y] getNet]] 0]]
}

# Each branch takes as many RVT buffers, some 26 ps each at SS in a chain,
# as fit in the lead of its region's mean leaf latency on its own.
set padded_taps [list $ungated_tap]
foreach item $remote_taps {
  lappend padded_taps {*}[lrange $item 1 2]
}
foreach tap $padded_taps {
  unset_dont_touch [get_cells [$tap getName]]
}
foreach item $pads {
  lassign $item iterm registers branch
  set lead [expr {[late_latency $registers] - [late_latency $branch]}]
  for {set index 0} {$index < round($lead / 26.0)} {incr index} {
    delay_before $iterm pad_delay_$count $coarse_delay
    incr count
  }
}
global_connect
foreach tap $padded_taps {
  set_dont_touch [get_cells [$tap getName]]
}
detailed_placement
estimate_parasitics -placement
foreach item $pads {
  lassign $item iterm registers branch
  puts [format "branch at %-40s %.1f ps, its region %.1f ps" [[$iterm getInst] getName] [late_latency $branch] [late_latency $registers]]
}
puts "$count delay buffers in trunk and branches"

# test enables
# Both modes hold the gates' test enables by case analysis, so repair would
# pass over the one net that reaches all fourteen gates across the die.
# It is buffered here with the scan ports free.
estimate_parasitics -placement
repair_with_scan_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes {slow fast} -format end

write_db [file join $build_dir 5_1_cts_tree.odb]

# timing repair at both corners
# The fakeram's own 50 ps hold comes from its view, so the margin covers
# only the flat-timing gap of the partitions. Most of the setup misses come
# from the spread between regions' latencies, which sizing cannot mend, and
# a full repair had not finished its first pass after five minutes, so it
# is held to the worst paths and a few passes.
set hold_margin 10
repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 0 -max_passes 4 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
optimize_mirroring
estimate_parasitics -placement

check_placement -verbose
check_supplies
check_timing_setup [file join $report_dir 5_1_cts_check_setup.rpt]

# reports
set prefix [file join $report_dir 5_1_cts]
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max -scenes slow {*}$path_options > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes slow {*}$path_options > ${prefix}_hold_slow.rpt
report_checks -path_delay min -scenes fast {*}$path_options > ${prefix}_hold_fast.rpt
report_clock_latency -scenes slow > ${prefix}_clock_slow.rpt
report_clock_latency -scenes fast > ${prefix}_clock_fast.rpt
foreach {scene side} {slow max slow min fast min} {
  set found [sta::find_scene $scene]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene $side \
    [expr {1e12 * [sta::worst_slack_scene $found $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]]
}
report_design_area

write_db [file join $build_dir 5_1_cts.odb]
