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
    set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1} result]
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
    set handle [open ${prefix}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "eco $mode detailed route: $markers violations"
    if {$markers} {
      error "$markers routing violations left, see ${prefix}_drc.rpt"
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
