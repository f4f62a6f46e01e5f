source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

# hold repair on the routed top, one mode a session
# The flow repairs hold after the tree on placement parasitics. Routing
# moves the clock latencies, so the misses are taken here on the extracted
# parasitics. The shift SDC cannot be read after the functional one in a
# session, so each mode has a session of its own.
set mode $::env(MODE)
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  set corners {slow fast}
  set sdc $func_sdc
} else {
  set corners fast
  set sdc $shift_sdc
}
read_libraries $corners
read_db $source_db

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift. Holding SE at 0 on the gates'
# pins alone times them through the same arcs.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $source_spef
  }
} else {
  read_spef $source_spef
}
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set prefix [file join $report_dir 6_1_eco_$mode]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# trunk balance on the extracted top
# The tree's step balances the trunk on placement estimates, and the routed
# branches differ from them by 6 to 31 ps. Before the functional hold
# repair, the cells on each endpoint's own part of the trunk (its branch
# buffer, delay cells and partition tap) step along SLVT, LVT and RVT of
# the same cell, which keeps footprint and pins, so no net is routed again.
if {$mode eq "func"} {
  source [file join [file dirname [info script]] trunk_balance.tcl]
  trunk_balance
}

# hold repair
eco_begin
set moved_clock_nets {}
if {$mode eq "func"} {
  set moved_clock_nets [concat [sram_clock_buffers] [stray_registers]]
}
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

eco_route $mode $prefix $moved_clock_nets $::env(ECO_TARGET)
