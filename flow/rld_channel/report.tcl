source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set stage 4_place
read_placed [file join $build_dir $stage.odb] {slow fast} [set ${mode}_sdc]
estimate_parasitics -placement
set prefix [file join $report_dir ${stage}_$mode]

# paths
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max -scenes slow {*}$path_options > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes slow {*}$path_options > ${prefix}_hold_slow.rpt
report_checks -path_delay min -scenes fast {*}$path_options > ${prefix}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set slvt_share [expr {[dict exists $flavours SL] ? double([dict get $flavours SL]) / $cells : 0.0}]
set metrics [dict create \
  stage $stage mode $mode \
  setup_wns_slow_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] \
  setup_tns_slow_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] \
  hold_wns_slow_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]] \
  hold_wns_fast_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count] \
  fanout_violations [sta::max_fanout_violation_count] \
  cells $cells flops $flops taps $taps \
  cell_area_um2 [format %.1f $cell_area] \
  core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  utilization [format %.3f [expr {$cell_area / $core_area}]] \
  slvt_share [format %.3f $slvt_share]]
dict for {flavour count} $flavours {
  dict set metrics cells_$flavour $count
}

set handle [open ${prefix}_metrics.json w]
puts $handle "\{"
set items {}
dict for {key value} $metrics {
  lappend items [format "  \"%s\": %s" $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
}
puts $handle [join $items ",\n"]
puts $handle "\}"
close $handle
dict for {key value} $metrics {
  puts [format "%-20s %s" $key $value]
}

if {$slvt_share > $slvt_limit} {
  error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] over the limit"
}
