source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage 4_place
read_placed [file join $build_dir $stage.odb] {slow fast} $func_sdc
estimate_parasitics -placement
set prefix [file join $report_dir ${stage}_func]

# paths, the partitions timed by their views
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -sort_by_slack}
report_checks -path_delay max -scenes slow -group_path_count 20 {*}$path_options > ${prefix}_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > ${prefix}_setup_slow_endpoints.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 {*}$path_options > ${prefix}_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 {*}$path_options > ${prefix}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

# worst slack by region of the top
set regions {}
set counts {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  switch -regexp -- $pin {
    {^u_bank\d+/} { set region bank }
    {^u_channel\d+/} { set region partition }
    {^u_(solver|result)/} { set region solver }
    {^u_sequencer/} { set region sequencer }
    {^u_ring/} { set region ring }
    default { set region other }
  }
  set slack [get_property $path slack]
  if {![dict exists $regions $region] || $slack < [lindex [dict get $regions $region] 0]} {
    dict set regions $region [list $slack $pin]
  }
  dict incr counts $region
}
set handle [open ${prefix}_regions.rpt w]
dict for {region item} $regions {
  puts $handle [format "%-10s %5d failing endpoints, worst %7.1f ps at %s" $region [dict get $counts $region] [lindex $item 0] [lindex $item 1]]
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# where each unit landed, and how much of each bank stands in its channel
set channels {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank(\d+)/u_sram(\d)/u_macro$} [$inst getName] -> bank half]} {
    set box [$inst getBBox]
    dict set channels $bank $half [expr {$half ? [$box xMin] : [$box xMax]}]
    dict set channels $bank bottom [$box yMin]
  }
}
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z_]+\d*)/} [$inst getName] -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
}
set handle [open ${prefix}_units.rpt w]
puts $handle [format "%-14s %6s %9s %9s %s" unit cells "x (um)" "y (um)" "in channel"]
foreach unit [lsort -dictionary [dict keys $units]] {
  set points [dict get $units $unit]
  set sum_x 0.0
  set sum_y 0.0
  set inside 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[regexp {^u_bank(\d+)$} $unit -> bank] && $x >= [dict get $channels $bank 0] \
      && $x <= [dict get $channels $bank 1] && $y >= [dict get $channels $bank bottom]} {
      incr inside
    }
  }
  set count [llength $points]
  set share [expr {[string match u_bank* $unit] ? [format %.0f%% [expr {100.0 * $inside / $count}]] : ""}]
  puts $handle [format "%-14s %6d %9.1f %9.1f %s" $unit $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $share]
}
close $handle

# figures
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] ne "rld_channel"} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[$inst findITerm SI] ne "NULL" || [string match DFF* [$master getName]]} {
    incr flops
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set handle [open $channel_figures]
set channel_cell_area [lindex [regexp -inline -line {^cell_area (\S+)} [read $handle]] 1]
close $handle
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set used_area [expr {$cell_area + $macro_area + 4 * $channel_cell_area}]

set slvt_share [expr {[dict exists $flavours SL] ? double([dict get $flavours SL]) / $cells : 0.0}]
set metrics [dict create \
  stage $stage mode func \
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
  utilization [format %.3f [expr {$used_area / $core_area}]] \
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
  puts [format "%-24s %s" $key $value]
}

if {$slvt_share > $slvt_limit} {
  error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] over the limit"
}
