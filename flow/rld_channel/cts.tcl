source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_placed [file join $build_dir 4_place.odb] {slow fast} $func_sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# regional gate beside the core_clk pin
# The clock gate goes in the top row under the pin and its enable register
# in the row below, both then legalized.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_top [[$block getCoreArea] yMax]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match u_core_gate/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set depth [expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : 2}]
  set x [expr {([$pin_box xCenter] - [[$inst getMaster] getWidth] / 2) / $site * $site}]
  $inst setLocation $x [expr {$core_top - $depth * $row}]
  $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# clock tree
# The tree builder traces through u_core_gate/u_icg and u_ev_clk_mux, builds
# a tree below each, and pads the ungated core_clk branch with delay buffers
# to the gated leaves' latency.
set delay_buffer BUFx12_ASAP7_75t_L

# mux scan inputs off the tree
# The tree builder follows core_clk through the muxes' scan inputs and
# balances the ev and ring trees into the core_clk tree, which put some
# 60 ps of delay buffers ahead of every core_clk register. The scan inputs
# are joined to the core_clk pin's net again once the trees are built.
set mux_scan_pins {}
foreach name {u_ev_clk_mux/u_mux u_ring_clk_mux/u_mux} {
  set iterm [[$block findInst $name] findITerm B1]
  $iterm disconnect
  lappend mux_scan_pins $iterm
}
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc splice_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc splice_in {net master name} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# registers and buffers below a clock net, through buffers only
proc clock_branch {net} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lassign [clock_branch [$output getNet]] below_registers below_buffers
      lappend registers {*}$below_registers
      lappend buffers {*}$below_buffers
    }
  }
  return [list $registers $buffers]
}

proc late_latency {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc buffer_delay {buffer} {
  set name [$buffer getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# pin to gate
# The tree builder drives the gate through buffers of its own, although the
# gate stands beside the pin. They are removed, which leaves the port's
# driver and a short wire between pin and gate.
set gate [$block findInst u_core_gate/u_icg]
set net [[$gate findITerm CLK] getNet]
while {![llength [$net getBTerms]]} {
  set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set net [[$driver findITerm A] getNet]
  splice_out $driver
}
# The scan inputs hang on a buffer of their own beside the pin, since their
# wires to the muxes would otherwise load the pin's net and slow the gate.
set scan_tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] mux_scan_tap]
$scan_tap setLocation [expr {([$pin_box xCenter] - [[$scan_tap getMaster] getWidth] / 2) / $site * $site}] [expr {$core_top - 3 * $row}]
$scan_tap setPlacementStatus PLACED
[$scan_tap findITerm A] connect [[$block findBTerm core_clk] getNet]
set scan_tap_net [odb::dbNet_create $block mux_scan_clk]
$scan_tap_net setSigType CLOCK
[$scan_tap findITerm Y] connect $scan_tap_net
foreach iterm $mux_scan_pins {
  $iterm connect $scan_tap_net
}
estimate_parasitics -placement
set gated [lindex [clock_branch [[$gate findITerm GCLK] getNet]] 0]
set target [late_latency $gated]

# ungated branch
# The delay buffers were counted for the removed gate buffers, so as many
# are taken out again as bring the ungated registers nearest the gated.
lassign [clock_branch [$block findNet core_clk]] ungated branch_buffers
foreach buffer $branch_buffers {
  if {![string match delaybuf* [$buffer getName]]} {
    continue
  }
  if {[late_latency $ungated] - $target < [buffer_delay $buffer] / 2} {
    break
  }
  splice_out $buffer
  estimate_parasitics -placement
}

# ring_clk
# In shift mode scan_clk enters on the core_clk pin and reaches the ring tree
# through u_ring_clk_mux, so the ring tree is padded at its root until it is
# no earlier than either core_clk branch.
# The ring-to-core synchronizers sit on the ungated branch, and a ring tree
# that ended a few ps early of it missed hold there in shift.
set ring_net [$block findNet ring_clk_root]
set ring_registers [lindex [clock_branch $ring_net] 0]
if {![llength $ring_registers]} {
  error "no registers below ring_clk_root"
}
set ring_target [expr {max($target, [late_latency $ungated])}]
set count 0
while {[late_latency $ring_registers] < $ring_target} {
  splice_in $ring_net $delay_buffer ring_delay_$count
  estimate_parasitics -placement
  incr count
}
detailed_placement
estimate_parasitics -placement
foreach {label registers} [list gated $gated ungated $ungated ring $ring_registers] {
  puts [format "late latency at SS, %s registers: %.1f ps" $label [late_latency $registers]]
}

# constraints against the built tree
# The SDC is read again so that the core_clk and ring_clk port budgets take
# the propagated mean arrival at the registers as their reference.
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes {slow fast} -format end

# timing repair at both corners
# Hold is repaired 12 ps beyond the SDC because the partition's hold reads
# 4 to 6 ps worse in flat timing at the top.
set hold_margin 12
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_utilization [expr {100 * $place_density}]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_density}]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

check_placement -verbose
check_supplies
check_timing_setup [file join $report_dir 5_1_cts_check_setup.rpt]

# reports
set prefix [file join $report_dir 5_1_cts]
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max -scenes slow {*}$path_options > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes slow {*}$path_options > ${prefix}_hold_slow.rpt
report_checks -path_delay min -scenes fast {*}$path_options > ${prefix}_hold_fast.rpt
report_clock_latency -scenes slow > ${prefix}_clock_slow.rpt
report_clock_skew -setup -scenes slow >> ${prefix}_clock_slow.rpt
report_clock_latency -scenes fast > ${prefix}_clock_fast.rpt
report_clock_skew -hold -scenes fast >> ${prefix}_clock_fast.rpt
foreach {scene side} {slow max slow min fast min} {
  set found [sta::find_scene $scene]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene $side \
    [expr {1e12 * [sta::worst_slack_scene $found $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]]
}
report_design_area

write_db [file join $build_dir 5_1_cts.odb]
