source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# hold repair on the routed top, one mode a session
# The flow repairs hold after the tree on placement parasitics. Routing
# moves the clock latencies, so the misses are taken here on the extracted
# parasitics. The shift SDC cannot be read after the functional one in a
# session, so each mode has a session of its own.
set mode $::env(MODE)
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  set corners {slow fast}
  set sdc $func_sdc
} else {
  set corners fast
  set sdc $shift_sdc
}
read_libraries $corners
read_db $source_db

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift. Holding SE at 0 on the gates'
# pins alone times them through the same arcs.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $source_spef
  }
} else {
  read_spef $source_spef
}
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set prefix [file join $report_dir 6_1_eco_$mode]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# hold repair
set old_status [dict create]
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# legalize the new cells only
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_status [$inst getName]]} {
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
set touched {}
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
