source [file join [file dirname [info script]] .. common.tcl]

set design llanidloes_rld
set build_dir [file join $project_root build $design]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set func_sdc [file join $project_root constraints $design.func.sdc]
set shift_sdc [file join $project_root constraints $design.shift.sdc]

# partition views
set channel_build [file join $project_root build rld_channel]
if {[info exists ::env(CHANNEL_BUILD)]} {
  set channel_build $::env(CHANNEL_BUILD)
}
set channel_sdc [file join $project_root constraints rld_channel.func.sdc]
set abstract_dir [file join $build_dir abstract]
set channel_lef [file join $abstract_dir rld_channel.lef]
set channel_figures [file join $abstract_dir rld_channel.figures]
if {[info exists ::env(CHANNEL_LEF)]} {
  set channel_lef $::env(CHANNEL_LEF)
  set channel_figures [file rootname $channel_lef].figures
}

proc channel_liberty {corner} {
  return [file join [file dirname $::channel_lef] rld_channel_$corner.lib]
}

# clock cells
# The trunk and the trees below the gates take SLVT buffers, whose view
# joins the cell libraries wherever the top is timed. SLVT stays out of
# mapping and repair, and is let into the tree builder's list alone.
set clock_flavour SL
set clock_lef [file join $lef_dir asap7sc7p5t_28_${clock_flavour}_1x_220121a.lef]
lappend dont_use_cells *_ASAP7_75t_$clock_flavour

proc clock_liberty {corner} {
  return [lsearch -inline -glob [liberty_files $corner $::clock_flavour] *_INVBUF_*]
}

# The SRAM's typical view, the partition's own view of each corner and the
# SLVT buffers join the cell libraries wherever the top is timed, the shared
# scan scripts too.
rename read_libraries read_cell_libraries
proc read_libraries {corners} {
  global sram_lib
  read_cell_libraries $corners
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_liberty -corner $corner [clock_liberty $corner]
      read_liberty -corner $corner $sram_lib
      read_liberty -corner $corner [channel_liberty $corner]
    }
  } else {
    read_liberty [clock_liberty [lindex $corners 0]]
    read_liberty $sram_lib
    read_liberty [channel_liberty [lindex $corners 0]]
  }
}

# floorplan
set target_utilization 0.52
set aspect_width 2.0
set core_margin 2.16
set bank_channel 11.9
set pair_gap 1.08
set trunk_gap 13.0
set partition_channel 10.0
set macro_halo 1.0
set signal_layers M2-M7
# only the core_clk trunk is routed as clock, the trees below the gates as signals
set trunk_layers M6-M7

# power grid
set rail_width 0.018
set strap_pitch 5.4
set bump_pitch 50.0

# scan, the top's eight chains on scan_in[23:16] and scan_out[23:16]
set scan_chains 8
set scan_first_port 16
set scan_clocks {core_clk ring_clk}

# placement
set place_density 0.62
set slew_margin 20
set cap_margin 20
set repair_setup 1
