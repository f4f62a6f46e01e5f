source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

# shift hold once more, and a repeater on the ring_clk pin's net
# The electrical ECO's clock trim and the last hold ECO's trim move the
# tree after the shift ECO, and with it the register whose arrival is the
# shift ports' reference (the shift SDC's at_mean_arrival). On the first
# layout of b411c41 the shift ECO left +5.1 ps at FF, and sign-off read
# -0.5 ps on res_ready into u_result/res_valid after the trims
# (runs/llanidloes_rld_repairs.rst). This session repairs shift hold at
# FF on the last hold ECO's extracted result, with the same margin as the
# other hold stages.
set mode shift_hold
set source_db $::env(ECO_SOURCE)
set source_spef [file rootname $source_db].spef
set ::clock_tree_built 1
read_libraries fast
read_db $source_db
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift. Holding SE at 0 on the gates'
# pins alone times them through the same arcs.
set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
read_spef $source_spef
# the override warns (STA-1521), which read_constraints would take for an SDC fault
suppress_message STA 1521
read_constraints $shift_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set prefix [file join $report_dir 6_5_eco_shift_hold]
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

eco_begin

# ring_clk repeater
# The placer leaves the ring clock mux (u_ring_clk_mux/u_mux) between the
# ring_clk pin on the west edge and the scan_clk wire that reaches it from
# the core_clk mux; on the first layout of b411c41 it stood 148 um east of
# the pin, and the pin's net carried 42.1 fF of wire. At SS sign-off read
# 135 ps of slew at the pin, from the input's driving cell (BUFx4 in both
# SDCs), and 384 ps at the mux's A1 against the 320 ps limit: the wire's
# own delay sets most of it, so a stronger driver at the pin would not
# serve, and the flow's slew repair leaves clock nets alone. A SLVT BUFx16f
# halfway along splits the wire in two, each with about a quarter of the
# whole wire's delay. ring_clk reaches only the mux, so the repeater adds
# the same delay to every ring_clk register, which the ring ports' budgets
# follow (at_mean_arrival in the functional SDC), and the ring crossings
# are bounded without clock latency; scan_clk's path through the mux is
# unchanged. Moving the mux to the pin would lengthen the scan_clk wire to
# it and the mux's own output wire to the ring side's tree, and change
# shift clocking, on a routed top.
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm ring_clk]
set port_net [$port getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1} {
  error "ring_clk: [llength $loads] loads on the pin's net, the mux's A1 alone expected"
}
set mux_box [[lindex $loads 0] getBBox]
set pin_box [$port getBBox]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_flavour]
set buffer [odb::dbInst_create $block $master ring_clk_repeater]
set buffered [odb::dbNet_create $block ring_clk_repeated]
$buffered setSigType CLOCK
[lindex $loads 0] disconnect
[lindex $loads 0] connect $buffered
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
set x [expr {([$pin_box xMin] + [$pin_box xMax] + [$mux_box xMin] + [$mux_box xMax]) / 4}]
set y [expr {([$pin_box yMin] + [$pin_box yMax] + [$mux_box yMin] + [$mux_box yMax]) / 4}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts [format "ring_clk: pin at (%.2f, %.2f) um, mux input at (%.2f, %.2f) um, %s placed at (%.2f, %.2f) um before legalization" \
  [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}] \
  [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMin]) / $dbu}] \
  [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# hold repair
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

eco_route $mode $prefix {} $::env(ECO_TARGET)
