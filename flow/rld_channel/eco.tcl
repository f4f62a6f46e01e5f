source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# shift-mode hold on the routed block
# The flow repairs hold on the functional SDC only, and the shift SDC
# cannot be read after it in one session, so this session reads the shift
# SDC alone. Only the fast corner is loaded, so that the port reference
# (the scan_clk mean arrival) is the fast corner's own. It has the largest
# misses, and a buffer sized there adds more delay at SS and TT.
set ::clock_tree_built 1
read_libraries fast
read_db [file join $build_dir 6_final_pre_eco.odb]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift. Holding SE at 0 on the gate's
# pin alone times them through the same arcs. It must come before the SDC,
# whose port reference is the mean arrival over all registers, measured on
# the extracted parasitics.
set_case_analysis 0 [get_pins u_core_gate/u_icg/SE]
read_spef [file join $build_dir 6_final_pre_eco.spef]
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $shift_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set prefix [file join $report_dir 6_1_eco]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1

# hold repair
set old_status [dict create]
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_density}]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[sta::worst_slack_cmd min] < 0} {
  error "shift hold still missed after repair, see ${prefix}_hold_after.rpt"
}

# legalize the new cells only
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_status [$inst getName]]} {
    lappend new_insts $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $new_insts] new cells"

# A new cell abutted to a flop can leave that flop's scan input without an
# access point (DRT-1231), so new cells keep a site free on either side.
set new_names [lmap inst $new_insts {$inst getName}]
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
}
detailed_placement
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_status $name]} {
    $inst setPlacementStatus [dict get $old_status $name]
  }
}
check_placement -verbose

# reroute the touched nets, and every net of the instances on which an
# earlier run of this stage stopped with a pin without an access point
set access_file [file join $build_dir 6_1_eco.access]
set access_insts {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [lsearch -all -inline -not [split [read $handle] \n] {}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name from $access_file"
    }
    lappend access_insts $inst
  }
  close $handle
}
set touched {}
foreach inst [concat $new_insts $access_insts] {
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
puts "eco: [llength $touched] nets to reroute, [llength $access_insts] instances from earlier runs' pin access misses"
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

# On DRT-1231 the instance is listed and the session ends with exit code 3,
# so that the make recipe runs the stage again with its nets rerouted too.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1} result]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $name for DRT-1231"
    }
    set handle [open $access_file a]
    puts $handle [$inst getName]
    close $handle
    puts "eco: detailed route stopped on a pin of [$inst getName] without an access point (DRT-1231); listed in $access_file for the next run"
    exit 3
  }
  error "detailed route: $result"
}

set handle [open ${prefix}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco detailed route: $markers violations"
if {$markers} {
  error "$markers routing violations left, see ${prefix}_drc.rpt"
}

write_db [file join $build_dir 6_1_eco.odb]
