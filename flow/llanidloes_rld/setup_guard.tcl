source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# functional setup at SS, for the shift hold ECO that follows
# The shift hold ECO (eco_shift_hold.tcl) is the last stage that edits the
# top and times the shift SDC at FF alone, where every path has
# microseconds of setup. A hold buffer that it puts on a port path delays
# the same path in the functional mode, where the port budgets leave it
# little setup at SS: res_ready into u_result/res_valid is such a path.
# The timer of this OpenROAD cannot hold both modes in one session (with
# the two SDCs in modes of their own, the timing of a port whose input
# delay has a reference pin stops on a segmentation fault), so this session
# times the functional SDC at SS and FF on the ECO's source and writes, for
# the ECO to turn into setup limits in the shift session:
#   ratio R: how much longer a buffer's delay is late at SS than early at
#            FF, the 95th percentile over the top's LVT and RVT buffers
#            (the cells the hold repair inserts), with the SDCs' late and
#            early derates
#   endpoint PIN SLACK: each endpoint whose functional setup at SS is
#            below the listing limit, with that slack in ps
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
set guard_file $::env(GUARD_FILE)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $source_db
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $func_sdc
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
report_worst_slack -max -digits 1

# Both SDCs derate cell and net delays late by 1.05 and early by 0.95.
set late_derate 1.05
set early_derate 0.95
# An endpoint with this much setup at SS or more is left out: a hold
# buffer there would need more than a third of it at FF.
set listing_limit 150.0

sta::worst_slack_cmd max
set ratios {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF.*_ASAP7_75t_[LR]$} $master]} continue
  set name [$inst getName]
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach arc [$edge timing_arcs] {
      # min and max delay at the slow corner, then at the fast one
      lassign [$edge arc_delay_strings $arc 0 4] slow_min slow_max fast_min fast_max
      if {$fast_min > 0} {
        lappend ratios [expr {$slow_max * $late_derate / ($fast_min * $early_derate)}]
      }
    }
  }
}
if {[llength $ratios] < 100} {
  error "setup guard: [llength $ratios] buffer arcs measured, too few for a ratio"
}
set ratios [lsort -real $ratios]
set ratio [lindex $ratios [expr {int(0.95 * [llength $ratios])}]]
puts [format "setup guard: %d buffer arcs, late SS over early FF delay: median %.2f, 95th percentile %.2f, highest %.2f" \
  [llength $ratios] [lindex $ratios [expr {[llength $ratios] / 2}]] $ratio [lindex $ratios end]]

# the worst setup of each endpoint at SS
set slow_scene [sta::find_scene slow]
set worst [dict create]
set ends [find_timing_paths -path_delay max -scenes $slow_scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $listing_limit]
foreach path_end $ends {
  set pin [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
if {![dict size $worst]} {
  error "setup guard: no endpoint below $listing_limit ps at SS"
}
set handle [open $guard_file.tmp w]
puts $handle [format "ratio %.4f" $ratio]
dict for {pin slack} $worst {
  puts $handle [format "endpoint %s %.3f" $pin $slack]
}
close $handle
file rename -force $guard_file.tmp $guard_file
set slacks [lsort -real [dict values $worst]]
puts [format "setup guard: %d endpoints below %.0f ps at SS, the worst %.1f ps; written to %s" \
  [dict size $worst] $listing_limit [lindex $slacks 0] $guard_file]
