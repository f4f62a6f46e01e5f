source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
read_placed [file join $build_dir 5_1_cts.odb] {slow fast} $func_sdc
set_wire_rc -clock -layer M5
set prefix [file join $report_dir 5_2_route]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_iterations 50 -congestion_report_file ${prefix}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes {slow fast} -format end

# repair on global-route parasitics
set hold_margin 12
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# ring crossings in shift
# In shift mode scan_clk drives the core tree and, through u_ring_clk_mux,
# the ring tree, so the paths between the two domains, false for hold in the
# functional SDC, are hold checks of one clock. For a first repair the hold
# exceptions give way to a minimum delay of 0, which times them on the same
# trees from the two pins, and are put back after; the shift-mode ECO
# (eco.tcl) then times them as shift does, from the core_clk pin.
set crossings {core_clk ring_clk ring_clk core_clk}
foreach {from to} $crossings {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
}
repair_timing -hold -hold_margin $hold_margin
foreach {from to} $crossings {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
detailed_placement
global_route -end_incremental -congestion_report_file ${prefix}_congestion_repair.rpt
estimate_parasitics -global_routing
foreach {scene side} {slow max slow min fast min} {
  set found [sta::find_scene $scene]
  puts [format "global route, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene $side \
    [expr {1e12 * [sta::worst_slack_scene $found $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]]
}
check_placement -verbose

# antennas
check_antennas -report_file ${prefix}_antenna_global.rpt

# detailed route
detailed_route \
  -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file ${prefix}_antenna.rpt

set handle [open ${prefix}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route: $markers violations"
if {$markers} {
  error "$markers routing violations left, see ${prefix}_drc.rpt"
}

write_db [file join $build_dir 5_2_route.odb]
