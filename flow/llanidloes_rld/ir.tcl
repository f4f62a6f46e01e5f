source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage 4_place
read_placed [file join $build_dir $stage.odb] typical $func_sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021): they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4

# block power
# The views carry no power: each SRAM takes its budget and each partition
# the total of its own placed database at the typical corner.
set handle [open [file join [file dirname $channel_lef] rld_channel_typical.power_mw]]
set channel_mw [string trim [read $handle]]
close $handle
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 1.4e-3 }
    rld_channel { set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $channel_mw}] }
  }
}

# bumps of 16 um, each rail's 50 um apart
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] -bump_size 16
set prefix [file join $report_dir ${stage}_ir]
report_power > ${prefix}_power.rpt

# The drop on each net is held to the top's budget, 2.5% of the supply.
set supply 0.70
set budget 0.025
set handle [open ${prefix}.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file ${prefix}_$net.csv
  set csv [open ${prefix}_$net.csv]
  gets $csv
  set worst 0.0
  set where ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $csv
  puts $handle [format "%s worst drop %.2f mV (%.2f%%) at %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $where]
  if {$worst > $budget * $supply} {
    close $handle
    error [format "%s drops %.2f%%, over the budget of %.1f%%" $net [expr {100 * $worst / $supply}] [expr {100 * $budget}]]
  }
}
close $handle
