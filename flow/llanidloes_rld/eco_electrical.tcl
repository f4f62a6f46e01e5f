source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# slew and setup repair on the routed top
# The nets that case analysis holds in both modes (scan_en, scan_mode) are
# skipped by the flow's slew repair, and after the tree the regional gates
# stand far from where the placer left their test enables. This session
# repairs slew and capacitance on the extracted top with those nets free.
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
set ::clock_tree_built 1
read_libraries slow
read_db $source_db
read_spef $source_spef
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $func_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set mode electrical
set prefix [file join $report_dir 6_3_eco_electrical]
report_check_types -max_slew -max_capacitance -violators > ${prefix}_before.rpt

set old_status [dict create]
set old_master [dict create]
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
  dict set old_master [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# post-gate pads of regions over the insertion limit
# The tree's step padded a region after its gate where the placement
# estimate put it ahead of the others. Where the extracted top puts that
# region's latest register beyond the plan's 350 ps at SS, its pads are
# taken out again and the gate drives its tree directly.
set insertion_limit 350.0
set_propagated_clock [all_clocks]
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend registers $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[tree_registers [$output getNet]]
    }
  }
  return $registers
}
set clock_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set latest 0.0
  foreach iterm [tree_registers $net] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  set pads 0
  while {$latest > $insertion_limit} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pad [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match pad_delay_* [$pad getName]]} {
      break
    }
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr pads
  }
  if {$pads} {
    lappend clock_nets $net
    puts [format "%s: latest register %.1f ps at SS, %d pads taken out" [$gate getName] $latest $pads]
  }
}

repair_with_scan_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
report_check_types -max_slew -max_capacitance -violators > ${prefix}_after.rpt

# setup on the extracted top
# The route left a few paths short at SS whose slews grew on long wires
# (a bank's request flag into its SRAM's address). They are repaired here
# by sizing and buffering, after the hold repairs of the earlier sessions.
report_worst_slack -max -digits 1
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 20 -max_utilization 80
report_worst_slack -max -digits 1
report_tns -max -digits 1

# legalize the new cells only
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_status $name] || [dict get $old_master $name] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco $mode: [llength $new_insts] new cells"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_status $name]} {
    $inst setPlacementStatus [dict get $old_status $name]
  }
}
check_placement -verbose

# reroute the touched nets
set touched $clock_nets
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: [llength $touched] nets to reroute"
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
# With no net to reroute, the detailed routing stands as it is. The router
# can stop on a pin that has no access point (DRT-1231) on a net that was not
# touched; that instance's nets lose their wires and get new guides, and the
# route runs again.
if {[llength $touched]} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1} result]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
      error "detailed route: $result"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance $name for DRT-1231"
    }
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco $mode: detailed route stopped on [$inst getName] (DRT-1231), its nets routed again"
  }
  set handle [open ${prefix}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "eco $mode detailed route: $markers violations"
  if {$markers} {
    error "$markers routing violations left, see ${prefix}_drc.rpt"
  }
}

# filled and extracted again for the next session
set fill_cells {}
foreach flavour [concat $vt_flavours $clock_flavour] {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
set target $::env(ECO_TARGET)
write_db $target
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file rootname $target].spef
