source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
read_placed [file join $build_dir 5_2_global_route.odb] {slow fast} $func_sdc
set prefix [file join $report_dir 5_2_route]

# detailed route
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route \
  -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file ${prefix}_antenna.rpt

set handle [open ${prefix}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route: $markers violations"
if {$markers} {
  error "$markers routing violations left, see ${prefix}_drc.rpt"
}

write_db [file join $build_dir 5_2_route.odb]
