source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

# shift hold once more, and a repeater on the ring_clk pin's net
# The electrical ECO's clock trim and the last hold ECO's trim move the
# tree after the shift ECO, and with it the register whose arrival is the
# shift ports' reference (the shift SDC's at_mean_arrival). This session
# repairs shift hold at FF on the last hold ECO's extracted result, with
# the same margin as the other hold stages.
#
# It is the last stage that edits the top, and it times the shift SDC
# alone, where every path has microseconds of setup; a hold buffer on a
# port path delays the same path in the functional mode, where the port
# budgets leave it little setup at SS (res_ready into u_result/res_valid).
# So that no hold buffer takes the functional setup at SS below the
# margin, every endpoint that setup_guard.tcl lists with its functional
# setup at SS gets a setup limit here: a max delay that leaves it, in
# shift at FF, that setup less the margin, divided by the ratio of a
# buffer's late SS delay to its early FF delay. The hold repair puts a
# buffer only where the setup it reads stays above its own margin, so a
# buffer's delay at FF, times the ratio, stays within the functional
# setup at SS. That is an estimate, not a bound: after the route,
# setup_check.tcl times the functional SDC at SS on this stage's result,
# and the make recipe runs the stage again, with the endpoints it lists
# held (HOLD_OFF_FILE, below), while any is below 0 ps, up to three runs
# in all. A hold miss that this leaves is reported, not forced.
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

# setup limits from the functional setup at SS (setup_guard.tcl)
# A max delay to an endpoint moves its setup one for one, so each limit is
# set in two steps: a max delay of 0 to every listed endpoint, whose setup
# then gives the offset, and then the max delay that leaves the wanted
# setup. The limits are grouped by value, rounded down to 0.1 ps.
#
# The ratio's limit is an estimate. Where an earlier run of this stage
# left an endpoint below 0 ps of functional setup at SS on its routed and
# extracted result (setup_check.tcl), the endpoint is listed in
# HOLD_OFF_FILE, and this run leaves it at most 0.1 ps of setup under its
# limit: no hold buffer adds delay on a path into it.
set guard_margin 5.0
set hold_off_room 0.1
proc setup_guard {guard_file hold_off_file margin} {
  global guard_wanted guard_ratio hold_off_room
  set ratio ""
  set wanted [dict create]
  set handle [open $guard_file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[regexp {^ratio (\S+)$} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^endpoint (\S+) (\S+)$} $line -> name slack]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "setup guard: no pin $name"
      }
      dict set wanted $pin [list $name [expr {($slack - $margin) / $ratio}]]
    } else {
      error "setup guard: unread line in $guard_file: $line"
    }
  }
  close $handle
  if {$ratio eq "" || ![dict size $wanted]} {
    error "setup guard: $guard_file has no ratio or no endpoint"
  }
  set held 0
  foreach name [lsort -unique [eco_read_list $hold_off_file]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "setup guard: no pin $name from $hold_off_file"
    }
    dict set wanted $pin [list $name $hold_off_room]
    incr held
  }
  if {$held} {
    puts "setup guard: $held endpoints from $hold_off_file held at $hold_off_room ps under their limits"
  }
  set pins [dict keys $wanted]
  set_max_delay 0 -to $pins
  sta::worst_slack_cmd max
  set groups [dict create]
  dict for {pin entry} $wanted {
    lassign $entry name target
    set offset [get_property $pin slack_max]
    set delay [expr {floor(($target - $offset) * 10.0) / 10.0}]
    dict lappend groups $delay $pin
  }
  dict for {delay group} $groups {
    set_max_delay $delay -to $group
  }
  sta::worst_slack_cmd max
  set worst ""
  set worst_name ""
  set below 0
  dict for {pin entry} $wanted {
    lassign $entry name target
    set slack [get_property $pin slack_max]
    if {$slack < $target - 0.2} {
      error [format "setup guard: %s reads %.2f ps, limit %.2f ps" $name $slack $target]
    }
    if {$slack < 0} {
      incr below
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  set guard_wanted $wanted
  set guard_ratio $ratio
  puts [format "setup guard: ratio %.2f, %d endpoints in %d groups, the least setup %.1f ps (%s), %d below zero (functional setup at SS already under the margin)" \
    $ratio [dict size $wanted] [dict size $groups] $worst $worst_name $below]
}
setup_guard $::env(GUARD_FILE) $::env(HOLD_OFF_FILE) $guard_margin

# the least setup left under the limits, and the functional setup at SS
# that it stands for, estimated as the margin plus that setup times the
# ratio
proc setup_guard_report {label margin} {
  global guard_wanted guard_ratio
  set worst ""
  set worst_name ""
  dict for {pin entry} $guard_wanted {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name [lindex $entry 0]
    }
  }
  puts [format "setup guard %s: least setup under the limits %.1f ps (%s), functional setup at SS estimated by the ratio %.1f ps" \
    $label $worst $worst_name [expr {$margin + $worst * $guard_ratio}]]
}
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_before.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
setup_guard_report "before the hold repair" $guard_margin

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
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_utilization 80
report_checks -path_delay min -format end -group_path_count 20 > ${prefix}_hold_after.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
setup_guard_report "after the hold repair" $guard_margin

eco_route $mode $prefix {} $::env(ECO_TARGET)
