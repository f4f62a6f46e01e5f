# procedures shared by the ECO stages on the routed top (eco.tcl,
# eco_electrical.tcl)

# Before the edits: placement status and master of every instance, fill
# taken out, and the global router opened for incremental use.
proc eco_begin {} {
  global eco_status eco_master signal_layers trunk_layers
  set eco_status [dict create]
  set eco_master [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_status [$inst getName] [$inst getPlacementStatus]
    dict set eco_master [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -start_incremental
}

# instance names listed in a file, one a line; none if it does not exist
proc eco_read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $names
}

# Detailed route of a routed top with some nets' wires taken off, in steps.
# The router's stock schedule runs its second pass over every tile before
# it turns to the tiles with markers. On the partition's shift ECO (106
# hold buffers, 208 nets, four threads) its first pass left 80 markers, its
# second and third took them to 47 in 10.9 minutes and its repair passes to
# 0 in 2.2. Run in steps on the same database, the first pass in the
# router's incremental mode (3, which keeps the wires that stand; its mode
# for all nets, 1, had 6,165 markers at 30% of that pass) left 78 markers,
# and repair steps on the tiles with markers alone took them to 0 in
# 3.8 minutes: 13.0 minutes of routing after pin access against 22.1
# (runs/llanidloes_rld_repairs.rst). The repair steps use tiles of 7
# gcells, shifted by one gcell a step, 8 maze passes, a marker cost of 32
# that doubles at the third step and every third after, and leave the
# guides free. Returns the router's count of markers over the whole top
# after the last step.
proc eco_detailed_route {prefix} {
  detailed_route -single_step_dr -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1
  set start [clock seconds]
  drt::detailed_route_step_drt 7 0 3 8 0 8 0.95 3 1
  puts "eco route, first pass: [drt::detailed_route_num_drvs] markers after [expr {[clock seconds] - $start}] s"
  set step 1
  while {[drt::detailed_route_num_drvs] > 0 && $step <= 24} {
    set start [clock seconds]
    set offset [expr {-(($step - 1) % 7)}]
    set marker_cost [expr {32 * (1 << ($step / 3))}]
    drt::detailed_route_step_drt 7 $offset 8 8 $marker_cost 0 0.95 0 0
    puts "eco route, repair step $step (offset $offset, marker cost $marker_cost): [drt::detailed_route_num_drvs] markers after [expr {[clock seconds] - $start}] s"
    incr step
  }
  set markers [drt::detailed_route_num_drvs]
  drt::step_end
  return $markers
}

# After the edits: the new and resized cells are legalized with the others
# held in place, the nets on their pins lose their wires and are routed
# again, and the top is filled, written and extracted.
#
# New cells keep one site free on either side while they are legalized.
# Abutted to a flop, a new buffer once left that flop's scan-enable pin
# without an access point (DRT-1231), on a net the ECO had not touched.
#
# Should the router still stop on a pin without an access point, the
# session appends that instance to the stage's access list and ends with
# exit code 3; the make recipe runs the stage again, and that run takes
# the wires off every net of each listed instance as well, so that the
# router computes their access anew. The access list is removed before the
# first run of a stage, so a rebuild repeats the same sequence.
proc eco_route {mode prefix extra_nets target} {
  global eco_status eco_master vt_flavours clock_flavour platform_dir
  set block [ord::get_db_block]
  set new_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # a swap between threshold-voltage flavours keeps the footprint and
    # the pins, and needs no new placement or routing
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_status $name] || [regsub {_ASAP7_75t_[A-Z]+$} [dict get $eco_master $name] {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      lappend new_insts $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco $mode: [llength $new_insts] new or resized cells"
  set new_names [lmap inst $new_insts {$inst getName}]
  if {[llength $new_names]} {
    set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
  }
  detailed_placement
  if {[llength $new_names]} {
    set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_status $name]} {
      $inst setPlacementStatus [dict get $eco_status $name]
    }
  }
  check_placement -verbose

  # nets to route again
  set touched $extra_nets
  set access_file [file rootname $target].access
  set access_insts {}
  foreach name [eco_read_list $access_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco $mode: no instance $name from $access_file"
    }
    lappend access_insts $inst
  }
  foreach inst [concat $new_insts $access_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $mode: [llength $touched] nets to route again, [llength $access_insts] instances from earlier runs' pin access misses"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

  # With no net to reroute, the detailed routing stands as it is.
  if {[llength $touched]} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route $prefix} result]
    set log [utl::teeStringEnd]
    if {$failed} {
      if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          error "eco $mode: no instance $name for DRT-1231"
        }
        set handle [open $access_file a]
        puts $handle [$inst getName]
        close $handle
        puts "eco $mode: detailed route stopped on a pin of [$inst getName] without an access point (DRT-1231); listed in $access_file for the next run"
        exit 3
      }
      error "detailed route: $result"
    }
    set markers $result
    puts "eco $mode detailed route: $markers violations"
    if {$markers} {
      error "$markers routing violations left after the repair steps"
    }
    # The steps' wires reach the database at their end (drt::step_end):
    # every net taken off with two pins or more must have wires again.
    # Before step_end, all 205 rerouted nets of the partition's ECO had none.
    set unwired 0
    foreach net $touched {
      if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
        incr unwired
      }
    }
    puts "eco $mode: $unwired of [llength $touched] rerouted nets without wires"
    if {$unwired} {
      error "eco $mode: $unwired rerouted nets without wires"
    }
  }

  # filled and extracted again for the next session
  set fill_cells {}
  foreach flavour [concat $vt_flavours $clock_flavour] {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supplies
  write_db $target
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file rootname $target].spef
}

# SRAM clock pins behind a buffer of their own
# The tree step hangs each SRAM's clock pin (25 fF) on the nearest leaf of
# its bank's tree. Where the router takes that leaf's wire along M2 and M3
# past the registers to the pin at the macro's edge, the registers ahead of
# the pin see its load through up to 1.2 kohm: on bank 6 the clock pins of
# that leaf read 88.6 ps of slew at TT against a limit of 60 ps, with
# 20.7 ps at the leaf's output (runs/llanidloes_rld_sram_clock.rst). Each
# SRAM's pin therefore gets a SLVT BUFx8 beside it, fed from the leaf
# buffer's own input net, so the registers' leaf no longer carries the pin
# and the pin's arrival stays near its leaf's registers. The functional
# ECO inserts them ahead of its hold repair, so that the shift and
# electrical ECO stages time them, with the SRAMs' read and address paths,
# on extracted wires and repair what they move. Returns the leaf nets,
# whose wires still reach the SRAM pins and are routed again.
proc sram_clock_buffers {} {
  global sram_master clock_flavour
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_flavour]
  set leaves {}
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm clk]
    set leaf [$iterm getNet]
    set driver ""
    set sinks 0
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $sinks < 2} {
      puts "[$inst getName]: clock pin left on [$leaf getName]"
      continue
    }
    set feed [[$driver findITerm A] getNet]
    set name sram_clock_buffer_$index
    incr index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {[$box xMin] - [$master getWidth] - 2 * $dbu}]
    if {[$box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend leaves $leaf
    puts [format "%s: clock pin behind %s, off the leaf of %s (%d other sinks)" \
      [$inst getName] $name [$driver getName] [expr {$sinks - 1}]]
  }
  return $leaves
}

# registers that the tree builder hung on an inner level of a region's tree
# A register beside a branching buffer's output is clocked a level early
# (bank 7's update_delta[50] stood 13.5 ps ahead of every other bank, which
# set the top's earliest register). Each moves to the nearest leaf below
# that buffer. Both nets are returned for the reroute.
proc stray_registers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaves {}
    set strays {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set leaf 1
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend leaves [$iterm getInst]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend strays $iterm
      }
    }
    if {![llength $strays] || ![llength $leaves]} {
      continue
    }
    foreach iterm $strays {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach buffer $leaves {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend nets $net $leaf_net
      puts [format "%s: clock pin moved from %s to the leaf of %s" [[$iterm getInst] getName] [$net getName] [$best getName]]
    }
  }
  return [lsort -unique $nets]
}
