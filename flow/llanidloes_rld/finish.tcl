source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# once on the routed database and once more after the hold repairs
set ::clock_tree_built 1
set target [file join $build_dir $::env(FINISH_TARGET)]
read_placed [file join $build_dir $::env(FINISH_SOURCE)] {slow fast} $func_sdc
set block [ord::get_db_block]

# fill
# Decaps go first and plain fillers close the remaining gaps, so every row
# is filled and every n-well runs on to a tap. Routing stops at M2, so the
# decaps' M1 shapes meet no signal wire.
# Each flavour fills beside its own cells, which keeps the implants whole.
set fill_cells {}
foreach flavour [concat $vt_flavours $clock_flavour] {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
check_supplies

# final database, written ahead of extraction, which drops the router's patches
write_db $target.odb
write_def $target.def
write_verilog $target.v

# parasitics
# The kit has one extraction rule set. Its SPEF is read for each corner so
# that the fast corner is timed on its own annotation.
set spef $target.spef
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# reports
set prefix [file join $report_dir [file tail $target]]
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max -scenes slow {*}$path_options > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes slow {*}$path_options > ${prefix}_hold_slow.rpt
report_checks -path_delay min -scenes fast {*}$path_options > ${prefix}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_latency -scenes slow > ${prefix}_clock_slow.rpt
report_clock_skew -setup -scenes slow >> ${prefix}_clock_slow.rpt
report_clock_latency -scenes fast > ${prefix}_clock_fast.rpt
report_clock_skew -hold -scenes fast >> ${prefix}_clock_fast.rpt
report_wire_length -summary -detailed_route
foreach {scene side} {slow max slow min fast min} {
  set found [sta::find_scene $scene]
  puts [format "extracted, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene $side \
    [expr {1e12 * [sta::worst_slack_scene $found $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]]
}
report_design_area
