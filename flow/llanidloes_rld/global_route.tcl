source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
read_placed [file join $build_dir 5_1_cts.odb] {slow fast} $func_sdc
set_wire_rc -clock -layer M5
set prefix [file join $report_dir 5_2_route]

# trunk nets
# Only the trunk is routed as clock, on M6 and M7 at twice the width and
# spacing. The trees below the gates are routed as signals, on the signal
# layers, since the router gives every clock net the clock layers.
create_ndr -name trunk_rule -spacing {M6:2* M7:2*} -width {M6:2* M7:2*}
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(trunk_spine|trunk_centre_net|trunk_centre_east_net|trunk_branch_[0-9]+_net|trunk_repeater_[0-9]+_net|core_clk_root)$} [$net getName]]} {
    assign_ndr -ndr trunk_rule -net [$net getName]
    lappend trunk_nets [$net getName]
  } else {
    $net setSigType SIGNAL
  }
}
puts "[llength $trunk_nets] trunk nets: $trunk_nets"

# global route
# M8 and M9 carry only the grid. M2 holds the rails and most pin access,
# and the SRAM pins crowd M4 along the bank channels.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file ${prefix}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes {slow fast} -format end

# repair on global-route parasitics
# Setup repair is held to the worst paths, as after the tree. Hold waits
# for the extracted parasitics of the routed top (eco.tcl), since each
# buffer here reroutes its nets at once, and a first pass over 1,769
# endpoints had not ended after an hour.
global_route -start_incremental
repair_with_scan_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 0 -max_passes 4 -max_utilization 80
detailed_placement
global_route -end_incremental -congestion_report_file ${prefix}_congestion_repair.rpt
estimate_parasitics -global_routing
foreach {scene side} {slow max slow min fast min} {
  set found [sta::find_scene $scene]
  puts [format "global route, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene $side \
    [expr {1e12 * [sta::worst_slack_scene $found $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]]
}
check_placement -verbose
write_db [file join $build_dir 5_2_global_route.odb]

# antennas
check_antennas -report_file ${prefix}_antenna_global.rpt
