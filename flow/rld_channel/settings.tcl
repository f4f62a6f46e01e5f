source [file join [file dirname [info script]] .. common.tcl]

set design rld_channel
set build_dir [file join $project_root build $design]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set func_sdc [file join $project_root constraints $design.func.sdc]
set shift_sdc [file join $project_root constraints $design.shift.sdc]

# floorplan
set target_utilization 0.58
set aspect_height 2.0
set core_margin_x 1.08
set core_margin_y 1.08

# power grid
set rail_width 0.018
set strap_pitch 5.4

# scan, chains start and end on the first clock
set scan_chains 4
set scan_first_port 0
set scan_clocks {core_clk ev_clk ring_clk}

# placement
set place_density 0.66
set slew_margin 20
set cap_margin 20
set repair_setup 1
