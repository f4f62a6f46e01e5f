source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_3_scan_stitch.odb] slow $func_sdc
estimate_parasitics -placement

# port buffers and electrical repair, scan_en and the chains' hops included
repair_with_scan_free {
  buffer_ports
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# setup repair at the slow corner
# The utilization limit counts the macros and the partitions' outlines,
# which alone fill over 60% of the core.
if {$repair_setup} {
  repair_timing -setup -skip_last_gasp -repair_tns 100 -max_utilization 80
  detailed_placement
}
optimize_mirroring

check_placement -verbose
check_supplies
check_timing_setup [file join $report_dir 4_place_check_setup.rpt]

write_db [file join $build_dir 4_place.odb]
write_verilog [file join $build_dir 4_place.v]
