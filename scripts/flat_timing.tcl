foreach name {MODE CORNER VIEW TOP_BUILD CHANNEL_BUILD REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set top_build [file normalize $::env(TOP_BUILD)]
set channel_build [file normalize $::env(CHANNEL_BUILD)]
set output_dir [file normalize $::env(REPORT_DIR)]
if {$mode ni {func shift} || $corner ni {slow fast} || $view ni {flat hier}} {
  error "flat_timing: no session for mode $mode, corner $corner, view $view"
}

set top_netlist [file join $top_build 6_final.v]
set top_spef [file join $top_build 6_final.spef]
set channel_netlist [file join $channel_build 6_final.v]
set channel_spef [file join $channel_build 6_final.spef]
set channel_view [file join $channel_build views rld_channel_$corner.lib]
set inputs [list $top_netlist $top_spef]
if {$view eq "flat"} {
  lappend inputs $channel_netlist $channel_spef
} else {
  lappend inputs $channel_view
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "flat_timing: missing $path"
  }
}

# sta names two of the flow's utilities differently
proc suppress_message {tool id} {
  suppress_msg $id
}
namespace eval utl {
  proc teeStringBegin {} {
    sta::redirect_string_begin
  }
  proc teeStringEnd {} {
    return [sta::redirect_string_end]
  }
}

# The top's settings give the kit and the partition's views. Its build
# folder is the top's final one here, and the views are those of the
# routed partition, as in the back end.
set ::env(BUILD_DIR) $top_build
set ::env(CHANNEL_LEF) [file join $channel_build views rld_channel.lef]
source [file join [file dirname [info script]] .. flow llanidloes_rld settings.tcl]
set sdc [set ${mode}_sdc]

# libraries and netlists
if {$view eq "flat"} {
  read_cell_libraries $corner
  read_liberty $sram_lib
} else {
  read_libraries $corner
}
read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $channel_netlist
}

# Fill, decaps and taps have no timing view and are left as black boxes.
# Any other cell without one stops the session.
sta::redirect_string_begin
set failed [catch {link_design llanidloes_rld} result]
set log [sta::redirect_string_end]
if {$failed} {
  error "flat_timing: link failed: $result"
}
set black_boxes 0
foreach {line master} [regexp -all -inline -line {^Warning \d+: .* module (\S+) not found\..*$} $log] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    error "flat_timing: $line"
  }
  incr black_boxes
}
puts "flat_timing: $black_boxes fill, decap and tap masters left as black boxes"

# A partition must be linked as the view asks, since a stray Liberty view
# of rld_channel would turn a flat session into the hierarchical one.
set partitions {}
foreach instance [get_cells -quiet u_channel*] {
  set name [get_full_name $instance]
  set hierarchical [get_property $instance is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    error "flat_timing: $name is linked [expr {$hierarchical ? {as a netlist} : {as a library cell}}] in the $view view"
  }
  lappend partitions $name
}
if {[lsort $partitions] ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  error "flat_timing: partitions found: $partitions"
}

# Reading a SPEF with a net or pin that the netlist lacks, or an exception
# on a clock that does not exist, draws only a warning, so any warning in
# these steps stops the session.
proc without_warnings {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "flat_timing: $command: $result"
  }
  set warnings [regexp -all -inline -line {^Warning .*$} $log]
  if {[llength $warnings]} {
    error "flat_timing: $command: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# parasitics, the partition's once per copy
without_warnings [list read_spef $top_spef]
if {$view eq "flat"} {
  foreach partition $partitions {
    without_warnings [list read_spef -path $partition $channel_spef]
  }
}

# A driver without parasitics is allowed only where it drives nothing, as
# the clock tree's dummy loads do, since a loaded net left bare would be
# timed with its pin capacitance alone.
file mkdir $output_dir
set prefix [file join $output_dir ${mode}_${corner}_$view]
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
set handle [open ${prefix}_annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat_timing: no driver count in ${prefix}_annotation.rpt"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no partial driver count in ${prefix}_annotation.rpt"
}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set listed [expr {$partly eq ""}]
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat_timing: no pin $name of the annotation report"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set connected 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    $iterator next
    incr connected
  }
  $iterator finish
  if {$connected > 1} {
    error "flat_timing: $name drives [get_full_name $net] and has no parasitics"
  }
}

# constraints
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# partition crossings
# The top's constraints see each partition through its timing model, so they
# hold no exception for the clock crossings inside it. In the flat view the
# partition's own clock-to-clock exceptions are applied once per copy, with
# its ev_clk named ev_clk<q> as at the top's pins.
proc partition_crossings {sdc partitions} {
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set values {}
  set commands {}
  foreach line $lines {
    if {[regexp {^set (\w+) ([-0-9.]+)$} $line -> name value]} {
      dict set values $name $value
      continue
    }
    if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
      continue
    }
    if {![regexp {\[get_clocks } $line] || [regexp {\[get_(ports|pins|cells|nets) } $line]} {
      continue
    }
    dict with values {}
    set command [subst -nocommands -nobackslashes $line]
    if {![regexp {get_clocks ev_clk\]} $command]} {
      lappend commands $command
      continue
    }
    foreach partition $partitions {
      regexp {(\d+)$} $partition -> quadrant
      lappend commands [string map [list {get_clocks ev_clk]} "get_clocks ev_clk$quadrant\]"] $command]
    }
  }
  return $commands
}

set crossings {}
if {$view eq "flat"} {
  set crossings [partition_crossings [file join $project_root constraints rld_channel.$mode.sdc] $partitions]
  foreach command $crossings {
    without_warnings $command
  }
}

# reports
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max {*}$path_options > ${prefix}_setup.rpt
report_checks -path_delay min {*}$path_options > ${prefix}_hold.rpt
set handle [open ${prefix}_crossings.txt w]
puts $handle [join $crossings \n]
close $handle

set figures [list mode $mode corner $corner view $view]
foreach {side name} {max setup min hold} {
  lappend figures ${name}_wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd $side]}]]
  lappend figures ${name}_tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}
lappend figures unannotated $unannotated partial $partial crossings [llength $crossings]
lappend figures instances [llength [get_cells -hierarchical *]]
set summary [join $figures " "]
set handle [open ${prefix}.summary w]
puts $handle $summary
close $handle
puts "flat_timing: $summary"
