source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_place.odb] {slow fast} $func_sdc
set_wire_rc -clock -layer M5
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
set gate_enables {}
foreach gate $gates {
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

# root mux under the core_clk pin, at the top of the strip
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match u_core_clk_mux/* [$inst getName]]} {
    $inst setLocation [lindex [box_centre $pin_box] 0] [expr {$band_bottom - 2 * $row}]
    $inst setPlacementStatus PLACED
  }
}

# trunk
# A root buffer at the centre drives one buffer at each quarter point of
# the core, and each of those one at each eighth point. The gates hang on
# the eighth points and the partitions' pins on the quarter points, which
# stand close to them.
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx4_ASAP7_75t_L
set root_net [$block findNet core_clk_root]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
  $iterm disconnect
}
set root [new_buffer trunk_root $root_buffer $centre_x $strip_y]
[$root findITerm A] connect $root_net
[$root findITerm Y] connect [clock_net trunk_root_net]
set trunk [list $root]
set levels [list [list [list $root $centre_x]]]
foreach level {1 2} master [list $root_buffer $trunk_buffer] {
  set next {}
  set offset [expr {$core_width / pow(2, $level + 1)}]
  foreach item [lindex $levels end] {
    lassign $item parent parent_x
    foreach side {-1 1} {
      set x [expr {$parent_x + $side * $offset}]
      set buffer [new_buffer trunk_${level}_[llength $next] $master $x $strip_y]
      [$buffer findITerm A] connect [[$parent findITerm Y] getNet]
      [$buffer findITerm Y] connect [clock_net [$buffer getName]_net]
      lappend trunk $buffer
      lappend next [list $buffer $x]
    }
  }
  lappend levels $next
}

proc nearest_net {level x} {
  set best ""
  foreach item [lindex $::levels $level] {
    lassign $item buffer buffer_x
    if {$best eq "" || abs($buffer_x - $x) < $best_distance} {
      set best $buffer
      set best_distance [expr {abs($buffer_x - $x)}]
    }
  }
  return [[$best findITerm Y] getNet]
}

set endpoints {}
set ungated {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm connect [nearest_net 1 [lindex [pin_location $iterm] 0]]
    lappend endpoints $iterm
  } elseif {$inst in $gates} {
    $iterm connect [nearest_net 2 [lindex [pin_location $iterm] 0]]
    lappend endpoints $iterm
  } elseif {$inst ni [dict values $gate_enables]} {
    lappend ungated $iterm
  }
}

# ungated registers (reset synchronizers, gate control) on a net of their own
lassign [centroid [lmap iterm $ungated {$iterm getInst}]] x y
set ungated_tap [new_buffer trunk_tap_ungated $tap_buffer $x $y]
[$ungated_tap findITerm A] connect [nearest_net 2 $x]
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
# one fewer by the delay measured on them, and an RVT one (some 12 ps
# slower) in place of the last LVT one where 6 ps or more are missing.
# Every round is legalized before it is timed, since stacked buffers move.
set partition_gate_delay 4.0
set fine_delay BUFx2_ASAP7_75t_L
set coarse_delay BUFx2_ASAP7_75t_R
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
set count 0
set values [arrivals $endpoints]
set target [tcl::mathfunc::max {*}$values]
set step 40.0
set padding {}
foreach iterm $endpoints value $values {
  puts [format "unbalanced arrival at %-36s %.1f ps" [[$iterm getInst] getName] $value]
  set buffers {}
  for {set index 0} {$index < round(($target - $value) / $step)} {incr index} {
    lappend buffers [delay_before $iterm trunk_delay_$count $fine_delay]
    incr count
  }
  lappend padding $buffers
}
for {set round 0} {$round < 4} {incr round} {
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
      lappend buffers [delay_before $iterm trunk_delay_$count $fine_delay]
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
    } elseif {$early > 6 && $kind eq $fine_delay} {
      $last swapMaster [$db findMaster $coarse_delay]
      incr changed
    } elseif {$early < -6 && $kind eq $coarse_delay} {
      $last swapMaster [$db findMaster $fine_delay]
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
foreach gate $gates {
  [[dict get $gate_enables [$gate getName]] findITerm CLK] connect [[$gate findITerm CLK] getNet]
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
clock_tree_synthesis -clk_nets [join $local_nets] -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20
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

# regions padded to the latest
# The trees below the gates differ in depth and spread, so each gate's
# output takes as many RVT buffers as fit in its region's lead on the
# latest region's mean leaf latency. The partitions' flops keep the latency
# that their pins' trunk arrival gives them.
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
  set lead [expr {$latest - [dict get $region_latency [$gate getName]]}]
  puts [format "region below %-36s %.1f ps, %d delay buffers" [$gate getName] [dict get $region_latency [$gate getName]] [expr {round($lead / 26.0)}]]
  for {set index 0} {$index < round($lead / 26.0)} {incr index} {
    delay_after [$gate findITerm GCLK] pad_delay_$count $coarse_delay
    incr count
  }
}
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
