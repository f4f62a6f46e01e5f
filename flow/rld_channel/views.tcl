source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_libraries $corner
read_db [file join $build_dir 6_final.odb]

# constraints for the views
# The port's driving cell would be counted into every arc of the model,
# 25 ps on the clock pins, which hides hold at the top. The copy of the
# functional SDC for the views leaves it out, and leaves scan_en free so that
# the scan ports keep their arcs for shift at the top. scan_mode stays at 0:
# free, it would pass the core_clk pin through u_ev_clk_mux and
# u_ring_clk_mux, and the model would time the event and ring ports against
# core_clk as well, a relation that exists only in shift and would stand as
# false ev_clk and ring_clk crossings at the top in the functional mode.
# The clock pins take the edges that the top delivers (clock_pins.sdc).
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set view_sdc [file join $view_dir $design.views.sdc]
set handle [open $view_sdc w]
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line] || [regexp {^\s*set_case_analysis\s.*scan_en\]} $line]} {
    continue
  }
  puts $handle $line
}
set handle_in [open [file join [file dirname $func_sdc] $design.clock_pins.sdc]]
puts $handle [read $handle_in]
close $handle_in
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef [file join $build_dir 6_final.spef]

# clock-pin slew, held to 60 ps at the typical corner
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "%s: worst register clock-pin slew %.1f ps" $corner $worst_slew]
if {$corner eq "typical" && $worst_slew > 60} {
  error "clock-pin slew [format %.1f $worst_slew] ps over 60 ps at the typical corner"
}

# The model takes the delays of the last timing update, which the slew
# query above leaves incomplete (ctl_wake came out 16 ps short), so the
# whole design is timed first.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $view_dir ${design}_$corner.lib]
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
