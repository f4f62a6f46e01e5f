set project_root [file normalize [file join [file dirname [info script]] ..]]

# kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

set thread_count 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}

# corners and threshold flavours
# The first flavour gives the flops, ties and taps. SLVT stays out of
# mapping and repair so that its share (at most 25% of cells) is zero.
set corner_tags {slow SS fast FF typical TT}
set vt_flavours {L R}
set slvt_limit 0.25

proc liberty_files {corner {flavours ""}} {
  global lib_dir corner_tags vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${release}.lib
      set found [glob -nocomplain [file join $lib_dir $name] [file join $lib_dir $name.gz]]
      if {[llength $found] != 1} {
        error "no single liberty view for $name"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc cell_lefs {{flavours ""}} {
  global lef_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set files {}
  foreach flavour $flavours {
    lappend files [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  return $files
}

# macros, typical view only
set sram_master fakeram_256x128
set sram_lib [file join $lib_dir $sram_master.lib]
set sram_lef [file join $lef_dir $sram_master.lef]

# cells kept out of mapping and repair
# DFFHQx4 and the negative-edge and latch cells have no scan twin, so every
# flop lands on DFFHQN and can be swapped to SDFH. The kit's asynchronous
# flop (DFFASRHQNx1) stays allowed for the reset synchronizers only.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

set primary_flavour [lindex $vt_flavours 0]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_flavour
set tie_low_cell TIELOx1_ASAP7_75t_$primary_flavour
set buffer_cell BUFx2_ASAP7_75t_$primary_flavour
set tap_cell TAPCELL_ASAP7_75t_$primary_flavour
set sequential_lib [lindex [liberty_files slow $primary_flavour] end]

# scan cells
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set lockup_latch DLLx1

# routing
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M6
set clock_layers M4-M6
set tap_distance 25

proc scan_twin {master} {
  global scan_flop_map
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base suffix]} {
    return ""
  }
  if {![dict exists $scan_flop_map $base]} {
    return ""
  }
  return [dict get $scan_flop_map $base]_$suffix
}

# constraints
# Any warning while the SDC is read (a name that matches nothing, most
# often) stops the stage, since OpenSTA would only skip that constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} result]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $result"
  }
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# timing views for one or more corners, slow first
proc read_libraries {corners} {
  suppress_message STA 1212
  # the fast RVT view has arcs that the slow one lacks on some XOR and HA cells
  suppress_message STA 1111
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [liberty_files [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

# every cell on VDD and VSS and, once cells stand on rows, the grid joined
# to every one of them
proc check_supplies {{grid 1}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, the first: [lrange $open 0 4]"
  }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}

# timing setup of a placed stage
proc read_placed {odb corners sdc} {
  global platform_dir dont_use_cells
  read_libraries $corners
  read_db $odb
  read_constraints $sdc
  source [file join $platform_dir setRC.tcl]
  set_dont_use $dont_use_cells
}

# check_setup must come back clean, with every endpoint constrained, every
# register clocked, every input given a delay and no loop
proc check_timing_setup {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp -line {^Warning: .*$} $text line]} {
    error "$report: $line"
  }
}

# Both modes hold scan_en, scan_mode and scan_clk by case analysis, which
# hides their nets from buffer_ports and repair_design, so the commands
# given here run with them free.
proc repair_with_scan_free {commands} {
  set ports [get_ports -quiet {scan_en scan_mode scan_clk}]
  unset_case_analysis $ports
  uplevel 1 $commands
  set_case_analysis 0 $ports
}
