source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

# slew and setup repair on the routed top
# The nets that case analysis holds in both modes (scan_en, scan_mode) are
# skipped by the flow's slew repair, and after the tree the regional gates
# stand far from where the placer left their test enables. This session
# repairs slew and capacitance on the extracted top with those nets free.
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
set block [ord::get_db_block]
set mode electrical
set prefix [file join $report_dir 6_3_eco_electrical]
report_check_types -max_slew -max_capacitance -violators > ${prefix}_before.rpt

# clock trim (clock_trim.tcl): threshold-voltage steps on the trunk's and
# the regions' own buffers, no routing change, judged on the extracted
# parasitics before any net changes
source [file join [file dirname [info script]] trunk_balance.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim

eco_begin

# post-gate pads of regions over the insertion limit
# The tree's step padded a region after its gate where the placement
# estimate put it ahead of the others. Where the extracted top puts that
# region's latest register beyond the plan's 350 ps at SS, its pads are
# taken out again and the gate drives its tree directly.
set insertion_limit 350.0
set_propagated_clock [all_clocks]
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend registers $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[tree_registers [$output getNet]]
    }
  }
  return $registers
}
set clock_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set latest 0.0
  foreach iterm [tree_registers $net] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  set pads 0
  while {$latest > $insertion_limit} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pad [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match pad_delay_* [$pad getName]]} {
      break
    }
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr pads
  }
  if {$pads} {
    lappend clock_nets $net
    puts [format "%s: latest register %.1f ps at SS, %d pads taken out" [$gate getName] $latest $pads]
  }
}

repair_with_scan_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
report_check_types -max_slew -max_capacitance -violators > ${prefix}_after.rpt


# setup on the extracted top
# The route left a few paths short at SS whose slews grew on long wires
# (a bank's request flag into its SRAM's address). They are repaired here
# by sizing and buffering, after the hold repairs of the earlier sessions.
report_worst_slack -max -digits 1
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 20 -max_utilization 80
report_worst_slack -max -digits 1
report_tns -max -digits 1

# The trim moves clock arrivals by a few picoseconds after the functional
# hold ECO; hold is repaired again at SS and FF. With no margin, four
# endpoints read up to -1.8 ps at FF once the top was routed and extracted
# again, so the margin is that of the hold ECO stages.
repair_timing -hold -hold_margin 5 -max_utilization 80
report_worst_slack -min -digits 1
report_tns -min -digits 1

eco_route $mode $prefix $clock_nets $::env(ECO_TARGET)
