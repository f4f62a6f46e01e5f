source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]
set_thread_count $thread_count

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

read_libraries $corner
read_db [file join $build_dir 6_final.odb]

set ::clock_tree_built 1
read_constraints [file join $handoff_dir $design.views.sdc]
read_spef [file join $build_dir 6_final.spef]

# write_timing_model takes the delays that the last timing update left, so
# a model written before a full update has arcs below their own path
# reports (the partition's ctl_wake by 16 ps at SS). Both worst slacks are
# reported first, which times every path.
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff_dir ${design}_$corner.lib]
