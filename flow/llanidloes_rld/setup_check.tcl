source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# functional setup at SS of the shift hold ECO's own result
# The shift hold ECO (eco_shift_hold.tcl) keeps its hold buffers within
# each endpoint's functional setup at SS by an estimate: the setup that
# setup_guard.tcl read before the stage, divided by a ratio of buffer
# delays. The estimate is not a bound (the ratio is a 95th percentile,
# and rerouted wire is not in it), so this session times the functional
# SDC at SS on the stage's routed and extracted result. Every endpoint
# below the limit (0 ps unless SETUP_LIMIT gives another, in ps) is
# printed with its setup and appended to HOLD_OFF_FILE, and the session
# ends with exit code 4; the make recipe then runs the ECO again from its
# source, and that run gives each listed endpoint no room for added delay
# (doc/flow_back.rst, ECO stages). With no endpoint below the limit it
# ends with exit code 0. Anything it cannot read or time is an error.
set check_db $::env(CHECK_DB)
set check_spef [file rootname $check_db].spef
set hold_off_file $::env(HOLD_OFF_FILE)
set limit 0.0
if {[info exists ::env(SETUP_LIMIT)]} {
  set limit $::env(SETUP_LIMIT)
}
foreach path [list $check_db $check_spef] {
  if {![file exists $path]} {
    error "setup check: no $path"
  }
}
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $check_db
foreach corner {slow fast} {
  read_spef -corner $corner $check_spef
}
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $func_sdc
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5

set slow_scene [sta::find_scene slow]
sta::worst_slack_cmd max
set worst_setup [expr {1e12 * [sta::worst_slack_scene $slow_scene max]}]
puts [format "setup check: %s, functional setup at SS: worst %.1f ps, limit %.1f ps" \
  [file tail $check_db] $worst_setup $limit]

set below [dict create]
set ends [find_timing_paths -path_delay max -scenes $slow_scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach path_end $ends {
  set pin [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack >= $limit} {
    continue
  }
  if {![dict exists $below $pin] || $slack < [dict get $below $pin]} {
    dict set below $pin $slack
  }
}
# the worst endpoint that the paths give must be the worst the timer gives
if {[dict size $below]} {
  set least [lindex [lsort -real [dict values $below]] 0]
  if {abs($least - $worst_setup) > 0.05} {
    error [format "setup check: the listed endpoints' least setup %.2f ps differs from the worst setup %.2f ps" $least $worst_setup]
  }
} elseif {$worst_setup < $limit} {
  error [format "setup check: worst setup %.2f ps below the limit and no endpoint listed" $worst_setup]
}

if {![dict size $below]} {
  puts "setup check: no endpoint below the limit"
  exit 0
}
set handle [open $hold_off_file a]
dict for {pin slack} $below {
  puts [format "setup check: %s at %.1f ps" $pin $slack]
  puts $handle $pin
}
close $handle
puts [format "setup check: %d endpoints below the limit, appended to %s" [dict size $below] $hold_off_file]
exit 4
