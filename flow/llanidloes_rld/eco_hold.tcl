source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] trunk_balance.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
set_thread_count $thread_count

# functional hold once more, after the electrical ECO
# The electrical ECO's slew repair times the nets it splits on their old
# extracted load: a bank's register whose scan output shared a net with its
# logic loads kept its hold through that load alone, and once split off it
# read -19.2 ps at FF on the extracted top. This session repairs functional
# hold at SS and FF on the electrical ECO's extracted result.
set mode hold
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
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
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set prefix [file join $report_dir 6_4_eco_hold]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# clock trim once more
# The electrical ECO's trim reads the FF spread from the earliest arrivals
# of a session with both corners, which on the working build of the fourth
# attempt gave 16.6 ps where the clock report, with the latest arrivals of a
# session at FF alone, gave 20.0 ps against its limit of 20. This trim holds
# that spread to 15 ps.
set trim_fast_spread_limit 15.0
clock_trim

# hold repair
eco_begin
repair_timing -hold -hold_margin 5 -max_utilization 80
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

eco_route $mode $prefix {} $::env(ECO_TARGET)
