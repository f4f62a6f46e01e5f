foreach name {MODE CORNER VIEW TOP_BUILD CHANNEL_BUILD CHANNEL_CONSTRAINTS REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set top_build [file normalize $::env(TOP_BUILD)]
set channel_build [file normalize $::env(CHANNEL_BUILD)]
set channel_constraints [file normalize $::env(CHANNEL_CONSTRAINTS)]
set output_dir [file normalize $::env(REPORT_DIR)]
if {$mode ni {func shift} || $corner ni {slow fast} || $view ni {flat hier alone}} {
  error "flat_timing: no session for mode $mode, corner $corner, view $view"
}

set top_netlist [file join $top_build 6_final.v]
set top_spef [file join $top_build 6_final.spef]
set channel_netlist [file join $channel_build 6_final.v]
set channel_spef [file join $channel_build 6_final.spef]
set channel_view [file join $channel_build views rld_channel_$corner.lib]
set partition_sdc [file join $channel_constraints rld_channel.$mode.sdc]
switch $view {
  flat {
    set inputs [list $top_netlist $top_spef $channel_netlist $channel_spef $partition_sdc]
  }
  hier {
    set inputs [list $top_netlist $top_spef $channel_view]
  }
  alone {
    set inputs [list $channel_netlist $channel_spef $partition_sdc]
  }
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

# The level's settings give the kit, and the top's give the partition's
# views too. The build folders are the final ones here, and the views are
# those of the routed partition, as in the back end.
if {$view eq "alone"} {
  set ::env(BUILD_DIR) $channel_build
  source [file join [file dirname [info script]] .. flow rld_channel settings.tcl]
  set sdc $partition_sdc
  set design rld_channel
} else {
  set ::env(BUILD_DIR) $top_build
  set ::env(CHANNEL_LEF) [file join $channel_build views rld_channel.lef]
  source [file join [file dirname [info script]] .. flow llanidloes_rld settings.tcl]
  set sdc [set ${mode}_sdc]
  set design llanidloes_rld
}

# libraries and netlists
switch $view {
  flat {
    read_cell_libraries $corner
    read_liberty [clock_liberty $corner]
    read_liberty $sram_lib
    read_verilog $top_netlist
    read_verilog $channel_netlist
  }
  hier {
    read_libraries $corner
    read_verilog $top_netlist
  }
  alone {
    read_libraries $corner
    read_verilog $channel_netlist
  }
}

# Fill, decaps and taps have no timing view and are left as black boxes.
# Any other cell without one stops the session.
sta::redirect_string_begin
set failed [catch {link_design $design} result]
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
if {$view ne "alone"} {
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
}

# The partition's clock muxes take core_clk on their scan input B1, and
# OpenSTA passes it through although scan_mode holds the select off, which
# puts core_clk on every ev_clk and ring_clk register of the partition. Its
# functional SDC disables that arc by name and the top's SDC cannot, so the
# functional flat session disables it in each copy, ahead of the SDC whose
# port delays count from the registers of each clock. A partition that still
# has a scan_clk pin feeds its muxes from there and needs nothing.
set scan_muxes {}
if {$view eq "flat"} {
  foreach partition $partitions {
    set own_scan_clk [llength [get_pins -quiet $partition/scan_clk]]
    foreach mux {u_ev_clk_mux/u_mux u_ring_clk_mux/u_mux} {
      if {[llength [get_cells -quiet $partition/$mux]]} {
        lappend scan_muxes $partition/$mux
      } elseif {!$own_scan_clk} {
        error "flat_timing: $partition has neither a scan_clk pin nor $mux"
      }
    }
  }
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
switch $view {
  flat {
    without_warnings [list read_spef $top_spef]
    foreach partition $partitions {
      without_warnings [list read_spef -path $partition $channel_spef]
    }
  }
  hier {
    without_warnings [list read_spef $top_spef]
  }
  alone {
    without_warnings [list read_spef $channel_spef]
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

# scan arcs of the partitions' clock muxes
set disabled {}
if {$view eq "flat" && $mode eq "func"} {
  foreach cell $scan_muxes {
    without_warnings [list set_disable_timing -from B1 -to Y [get_cells $cell]]
    lappend disabled $cell
  }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the gated registers untimed in shift. As in the flow's ECO stages,
# SE is held at 0 on the gates' pins alone, which times them through the
# same arcs.
if {$mode eq "shift"} {
  without_warnings {set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]}
}

# constraints
# The SDC counts its port budgets from the register nearest the mean clock
# arrival (at_mean_arrival of /opt/signoff/sdc.tcl). Sign-off reads the
# partitions and SRAMs as block masters and leaves them out of that mean,
# whereas sta takes their timing models for registers, and the flat view
# adds the partitions' own registers. While the SDC is read, the register
# list is therefore cut to the top's own registers.
set block_masters [list $sram_master rld_channel]
rename ::sta::all_registers ::sta::all_registers_everywhere
proc ::sta::all_registers {args} {
  global block_masters partitions
  if {$args ne "-clock_pins"} {
    error "flat_timing: all_registers $args while the SDC is read"
  }
  set own {}
  foreach pin [all_registers_everywhere -clock_pins] {
    set instance [$pin instance]
    if {[[$instance cell] name] in $block_masters} {
      continue
    }
    if {[lindex [split [get_full_name $instance] /] 0] in $partitions} {
      continue
    }
    lappend own $pin
  }
  return $own
}

set ::clock_tree_built 1
set failed [catch {read_constraints $sdc} result]
# registers that at_mean_arrival picked
set references {}
if {!$failed && [array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set mean [mean_clock_arrival $clock]
    lappend references [list $clock $mean [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
rename ::sta::all_registers {}
rename ::sta::all_registers_everywhere ::sta::all_registers
if {$failed} {
  error $result
}
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp {at_mean_arrival} $text] && ![llength $references]} {
  error "flat_timing: $sdc uses at_mean_arrival and no reference register was found"
}
set_propagated_clock [all_clocks]

# registers without their clock edge
# A register whose active clock edge never arrives has neither a check nor a
# launch, and no path report shows it, as befell every gated register in
# shift while SE was held high.
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $block_masters} {
    continue
  }
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}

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
  set crossings [partition_crossings $partition_sdc $partitions]
  foreach command $crossings {
    without_warnings $command
  }
}

# path classes
# Paths from and to the ports form a class of their own, because their
# delays count from a reference register's clock arrival. Paths that
# start and end in one copy of the partition are its own, and the rest are
# the top's, the paths across a partition's boundary among them. OpenSTA
# also files a path under its clock or exception group, so only these
# groups are read.
set input_ports [all_inputs -no_clocks]
if {[llength $input_ports]} {
  group_path -name from_ports -from $input_ports
}
group_path -name to_ports -to [all_outputs]
if {$view eq "alone"} {
  set cells [get_cells *]
  group_path -name inside -from $cells -to $cells
} else {
  set top_cells {}
  foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $partitions || $view eq "hier"} {
      lappend top_cells $cell
    }
  }
  set own {}
  if {$view eq "flat"} {
    foreach partition $partitions {
      set cells [get_cells $partition/*]
      dict set own $partition $cells
      group_path -name inside -from $cells -to $cells
    }
  }
  set everything [concat $top_cells {*}[dict values $own]]
  group_path -name top -from $everything -to $top_cells
  dict for {partition cells} $own {
    set others $top_cells
    dict for {other other_cells} $own {
      if {$other ne $partition} {
        lappend others {*}$other_cells
      }
    }
    group_path -name top -from $others -to $cells
  }
}

set classes {}
foreach {class groups} {top top inside inside ports {from_ports to_ports}} {
  foreach side {max min} {
    foreach group $groups {
      if {![sta::is_path_group_name $group]} {
        continue
      }
      foreach end [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {1e12 * [$end slack]}]
        if {![dict exists $classes $class,$side] || $slack < [lindex [dict get $classes $class,$side] 0]} {
          set start [get_full_name [get_property $end startpoint]]
          set stop [get_full_name [get_property $end endpoint]]
          dict set classes $class,$side [list $slack $start $stop]
        }
      }
    }
  }
}

# reports
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 -sort_by_slack}
report_checks -path_delay max {*}$path_options > ${prefix}_setup.rpt
report_checks -path_delay min {*}$path_options > ${prefix}_hold.rpt
set handle [open ${prefix}_crossings.txt w]
puts $handle [join [concat $crossings [lmap cell $disabled {list set_disable_timing -from B1 -to Y $cell}]] \n]
close $handle
set handle [open ${prefix}_unclocked.txt w]
foreach pin $unclocked {
  puts $handle $pin
}
close $handle
set handle [open ${prefix}_reference.txt w]
foreach reference $references {
  lassign $reference clock mean pin early late
  puts $handle [format "%s %.1f %.1f %.1f %s" $clock $mean $early $late $pin]
}
close $handle
set handle [open ${prefix}_classes.txt w]
dict for {key found} $classes {
  lassign [split $key ,] class side
  lassign $found slack start stop
  puts $handle [format "%s %s %.1f %s %s" $class $side $slack $start $stop]
}
close $handle

set figures [list mode $mode corner $corner view $view]
foreach {side name} {max setup min hold} {
  lappend figures ${name}_wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd $side]}]]
  lappend figures ${name}_tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}
foreach class {top inside ports} {
  foreach {side name} {max setup min hold} {
    set value none
    if {[dict exists $classes $class,$side]} {
      set value [format %.1f [lindex [dict get $classes $class,$side] 0]]
    }
    lappend figures ${class}_$name $value
  }
}
lappend figures unannotated $unannotated partial $partial unclocked [llength $unclocked]
lappend figures crossings [llength $crossings] disabled [llength $disabled]
lappend figures instances [llength [get_cells -hierarchical *]] references [llength $references]
set summary [join $figures " "]
set handle [open ${prefix}.summary w]
puts $handle $summary
close $handle
puts "flat_timing: $summary"
