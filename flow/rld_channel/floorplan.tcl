source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_libraries slow
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints $func_sdc
check_timing_setup [file join $report_dir 2_floorplan_check_setup.rpt]

# outline
# The core is sized for the cells as they will be after the scan swap, with
# taps, at the target utilization and the 1:2 outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set scan_master [scan_twin [$master getName]]
  if {$scan_master ne ""} {
    set twin [$db findMaster $scan_master]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $scan_area) / $target_utilization}]
# taps grow with the core, so their estimate is refined a few times
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area / $aspect_height)}]
  set core_height [expr {$core_width * $aspect_height}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps [expr {round($rows * (2 + $core_width / $tap_distance / 2))}]
  set core_area [expr {($cell_area + $scan_area + $taps * $tap_area) / $target_utilization}]
}
# The outline is fixed from the RTL freeze on (doc/plan.rst, Outlines): the
# estimate above is printed against it and is no longer used to size it.
set estimated_width [expr {ceil(sqrt($core_area / $aspect_height) / $site_width / 2) * 2 * $site_width}]
set core_width 56.268
set core_height 112.860
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.1f um2, scan swap %+.1f um2, taps about %d, estimated core width %.3f um; fixed core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% of the core before taps" \
  $cell_area $scan_area $taps $estimated_width $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $scan_area) / $core_width / $core_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins
proc place_side {side pins from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    # centred on an M4 or M5 track, 0.012 + n x 0.048 um
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$side in {north south}} {
      set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      set y [expr {$side eq "north" ? $die_height - 0.1 : 0.1}]
      place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    } else {
      set x [expr {$side eq "east" ? $die_width - 0.1 : 0.1}]
      set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    }
    incr index
  }
}

proc bus {name width {descending 0}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return [expr {$descending ? [lreverse $bits] : $bits}]
}

# Each eviction port sits under the bank channel it feeds, evict0 toward the
# west bank and evict1 toward the east, with its data bits running outward.
set evict0 [concat [bus evict0_data 64 1] [bus evict0_addr 10 1] evict0_valid evict0_credit]
set evict1 [concat evict1_credit evict1_valid [bus evict1_addr 10] [bus evict1_data 64]]
set middle_west [concat ctl_wake ctl_flushed ctl_flush core_rst_n [bus scan_in 4]]
set middle_east [concat [bus scan_out 4] scan_en scan_mode]
set centre [expr {0.5 * $die_width}]
place_side north $evict0 0.5 [expr {0.4 * $die_width}]
place_side north $middle_west [expr {0.4 * $die_width}] [expr {$centre - 0.5}]
place_side north core_clk [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_side north $middle_east [expr {$centre + 0.5}] [expr {0.6 * $die_width}]
place_side north $evict1 [expr {0.6 * $die_width}] [expr {$die_width - 0.5}]

set events [concat [bus ev_data 32] ev_valid ev_rst_n ev_clk ev_credit [lrange [bus ev_data 64] 32 end]]
place_side south $events [expr {0.1 * $die_width}] [expr {0.9 * $die_width}]

set ring_from [expr {0.15 * $die_height}]
set ring_to [expr {0.25 * $die_height}]
place_side west [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 4]] $ring_from $ring_to
place_side east [concat ring_out_valid [bus ring_out_data 4]] $ring_from $ring_to

set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
write_db [file join $build_dir 2_floorplan.odb]
