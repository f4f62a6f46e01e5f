# the top level runs this script with its own settings
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}
set_thread_count $thread_count

read_placed [file join $build_dir 4_2_global_place.odb] slow $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# domains by functional clock
set main_clock [lindex $scan_clocks 0]
set domain {}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $domain [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $domain [$inst getName]] and $clock"
    }
    dict set domain [$inst getName] $clock
  }
}

# units of the chains
# A synchronizer's first stage travels with its second, which follows it in
# the chain, so no chain ends on a first stage and the first stage feeds
# only its own second stage.
set first_stages {stage1_q stage2_q align1_q align2_q}
set units {}
set seconds {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "$name is on no functional clock"
  }
  set members [list $inst]
  if {[regexp {^(.*/)?([a-z0-9_]+)([^a-z0-9_].*)?$} $name -> prefix register suffix] && [dict exists $first_stages $register]} {
    set partner [$block findInst "${prefix}[dict get $first_stages $register]${suffix}"]
    if {$partner eq "NULL"} {
      error "$name has no second stage"
    }
    lappend members $partner
    lappend seconds [$partner getName]
  }
  lassign [$inst getLocation] x y
  lappend units [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $domain $name] $members]
}
set units [lmap unit $units {
  if {[lindex $unit 0] in $seconds} {
    continue
  }
  set unit
}]
set flops [llength [dict keys $domain]]

# chains
# Main-clock flops are cut into one vertical stripe per chain. Each chain
# runs down the west half of its stripe and back up the east half, so it
# starts and ends near the scan pins on the north edge. The flops of each
# other clock join the chain whose stripe holds their centre, at the turn,
# between two lockup latches. Two such clocks never share a chain, which
# would put a crossing between them on it.
proc unit_size {unit} {
  return [llength [lindex $unit 4]]
}

proc serpentine {units band descending} {
  set keyed {}
  foreach unit $units {
    lassign $unit name x y
    set row [expr {int(floor($y / $band))}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set main_units [lsort -real -index 1 [lmap unit $units {
  if {[lindex $unit 3] ne $main_clock} {
    continue
  }
  set unit
}]]
set chain_size [expr {int(ceil(double($flops) / $scan_chains))}]
set others {}
foreach clock [lrange $scan_clocks 1 end] {
  set members [lmap unit $units {
    if {[lindex $unit 3] ne $clock} {
      continue
    }
    set unit
  }]
  if {![llength $members]} {
    continue
  }
  set size 0
  set centre 0.0
  foreach unit $members {
    incr size [unit_size $unit]
    set centre [expr {$centre + [lindex $unit 1] * [unit_size $unit]}]
  }
  set centre [expr {$centre / $size}]
  set count 0
  set nearest [expr {$scan_chains - 1}]
  foreach unit $main_units {
    incr count [unit_size $unit]
    if {[lindex $unit 1] >= $centre} {
      set nearest [expr {min($scan_chains - 1, $count / $chain_size)}]
      break
    }
  }
  set candidates {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend candidates [list [expr {abs($chain - $nearest)}] $chain]
  }
  set chain $nearest
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {![dict exists $others [lindex $candidate 1]]} {
      set chain [lindex $candidate 1]
      break
    }
  }
  dict lappend others $chain [list $clock $members $size]
}

set band 4.32
set chains {}
set index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set quota $chain_size
  if {[dict exists $others $chain]} {
    foreach other [dict get $others $chain] {
      incr quota -[lindex $other 2]
    }
  }
  set stripe {}
  set taken 0
  while {$index < [llength $main_units] && ($taken < $quota || $chain == $scan_chains - 1)} {
    set unit [lindex $main_units $index]
    lappend stripe $unit
    incr taken [unit_size $unit]
    incr index
  }
  set half [expr {[llength $stripe] / 2}]
  set order [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]
  if {[dict exists $others $chain]} {
    foreach other [dict get $others $chain] {
      lappend order {*}[serpentine [lindex $other 1] $band 1]
    }
  }
  lappend order {*}[serpentine [lrange $stripe $half end] $band 0]
  lappend chains $order
}

# tie-offs that stand in for the scan outputs in the netlist
proc release_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $iterm disconnect
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        release_port $input
        odb::dbNet_destroy $input
      }
    } else {
      error "[$net getName] is driven by $master, not a tie-off"
    }
  }
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# stitch
set lockup_master [$db findMaster ${lockup_latch}_ASAP7_75t_$primary_flavour]
set summary {}
set chain_file [open [file join $report_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set clock ""
  set previous ""
  set length 0
  set lockups 0
  set members {}
  foreach unit [lindex $chains $chain] {
    set unit_clock [lindex $unit 3]
    if {$clock ne "" && $unit_clock ne $clock} {
      set name scan_lockup${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lappend members "$name lockup $clock"
      incr lockups
    }
    foreach inst [lindex $unit 4] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst scan_chain${chain}_$length]
      lappend members "[$inst getName] flop $unit_clock"
      set previous $inst
      incr length
    }
    set clock $unit_clock
  }
  if {$clock ne $main_clock} {
    error "chain $chain ends on $clock"
  }

  # a buffer keeps the last flop's own net apart from the port
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  release_port $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $chain scan_in\[$port\] scan_out\[$port\] flops $length lockups $lockups inversions $length"
  foreach member $members {
    puts $chain_file "  $member"
  }
  lappend summary [list $chain $length $lockups]
}
close $chain_file

set stitched 0
foreach item $summary {
  lassign $item chain length lockups
  puts "scan chain $chain: $length flops, $lockups lockup latches"
  incr stitched $length
}
if {$stitched != $flops} {
  error "$stitched flops stitched of $flops"
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

check_supplies 0
write_db [file join $build_dir 4_3_scan_stitch.odb]
