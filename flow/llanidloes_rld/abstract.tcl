source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set view $::env(VIEW)
set channel_db [file join $channel_build 4_place.odb]
file mkdir $abstract_dir

# outline and pins
if {$view eq "lef"} {
  read_db $channel_db
  write_abstract_lef -bloat_occupied_layers $channel_lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  set handle [open $channel_figures w]
  puts $handle [format "cell_area %.3f" $cell_area]
  puts $handle [format "width %.3f" [expr {double([$die dx]) / $dbu}]]
  puts $handle [format "height %.3f" [expr {double([$die dy]) / $dbu}]]
  close $handle
  exit
}

# timing view of one corner
# Only this corner is loaded: with several, every view would get the slow
# clock-to-output. The driving cells are left out of the constraints, since
# write_timing_model would fold the port buffer's delay into every arc.
# scan_en stays free so that the scan pins keep their arcs for the shift
# mode at the top, and scan_mode stays at 0, so that the event and ring
# ports are timed against their own clocks and not through the clock muxes
# against core_clk as well.
set handle [open $channel_sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept [lmap line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*set_case_analysis\s.*scan_en\]} $line]} {
    continue
  }
  set line
}]
set views_sdc [file join $abstract_dir rld_channel.views.sdc]
set handle [open $views_sdc w]
puts $handle [join $kept \n]
close $handle

read_cell_libraries $view
read_db $channel_db
read_constraints $views_sdc
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
write_timing_model -library_name rld_channel_$view -cell_name rld_channel [channel_liberty $view]

# power at the typical corner, with the default activity, for the top's drop
if {$view eq "typical"} {
  set power_report [file join $abstract_dir rld_channel_typical.power]
  report_power > $power_report
  set handle [open $power_report]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $handle] -> watts
  close $handle
  set handle [open [file join $abstract_dir rld_channel_typical.power_mw] w]
  puts $handle [format %.3f [expr {1e3 * $watts}]]
  close $handle
}
