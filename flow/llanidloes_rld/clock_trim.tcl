# clock trim on the extracted top, by threshold-voltage steps
#
# Sourced by eco_electrical.tcl after trunk_balance.tcl, in a session with
# the slow and fast corners loaded. The trunk balance of the functional ECO
# evens the 14 trunk endpoints at SS and at FF, but judges neither the
# regions' latest registers nor the two spreads together: on 6_1_eco_func
# the trunk spread at FF read 21.9 ps and bank 7's latest register 351.6 ps
# at SS in the clock report. This local search steps one buffer at a time,
# on the figure furthest beyond its limit: the trunk spread at SS, the
# trunk spread at FF, and the latest register or SRAM clock pin below any
# gate at SS. A spread moves by the earliest endpoint a step slower or the
# latest a step faster; the latest region by its own delay cells after its
# gate a step faster, then its trunk buffers. A step is kept only if the
# largest of the three figures, each as a share of its limit, falls.

set trim_spread_limit 20.0
# The session reads the earliest arrival at the fast corner, which gave a
# spread of 19.6 ps on 6_1_eco_func where the clock report, with the latest
# arrival of a session at FF alone, gave 21.9 ps; so that spread is held
# to 17 ps here.
set trim_fast_spread_limit 17.0
set trim_insertion_limit 350.0
set trim_rounds 12

# latest register or SRAM clock pin below each gate, at the slow corner
proc trim_region_latest {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  set latest 0.0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $latest
}

# the delay cells in a chain after a gate's output
proc trim_pads {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
    return {}
  }
  set pads {}
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match pad_delay_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set pad [[lindex $loads 0] getInst]
    lappend pads $pad
    set net [[$pad findITerm Y] getNet]
  }
  return $pads
}

proc trim_measure {endpoints} {
  set slow {}
  set fast {}
  set insertion {}
  foreach endpoint $endpoints {
    lassign [balance_arrivals $endpoint] s f
    lappend slow $s
    lappend fast $f
    lappend insertion [expr {[lindex $endpoint 2] ? 0.0 : [trim_region_latest [lindex $endpoint 0]]}]
  }
  return [list $slow $fast $insertion]
}

proc trim_cost {measure} {
  lassign $measure slow fast insertion
  set spread_slow [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
  set spread_fast [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
  set latest [tcl::mathfunc::max {*}$insertion]
  return [list [tcl::mathfunc::max [expr {$spread_slow / $::trim_spread_limit}] \
    [expr {$spread_fast / $::trim_fast_spread_limit}] [expr {$latest / $::trim_insertion_limit}]] \
    $spread_slow $spread_fast $latest]
}

# index of the largest or smallest value
proc trim_index {values which} {
  set best 0
  for {set i 1} {$i < [llength $values]} {incr i} {
    if {($which eq "max" && [lindex $values $i] > [lindex $values $best])
        || ($which eq "min" && [lindex $values $i] < [lindex $values $best])} {
      set best $i
    }
  }
  return $best
}

# one step on an endpoint's buffers: slower takes the nearest one that can,
# faster the slowest flavour first; the buffer stepped, or "" if none
proc trim_step {endpoint direction {with_pads 0}} {
  set owned [lindex $endpoint 3]
  if {$with_pads} {
    # the region's own delay cells after its gate come first: they move
    # its registers and not the trunk
    set owned [concat [trim_pads [lindex $endpoint 0]] $owned]
  }
  if {$direction > 0} {
    foreach buffer $owned {
      if {[balance_step $buffer 1]} {
        return $buffer
      }
    }
    return ""
  }
  foreach flavour [lreverse [lrange $::balance_ladder 1 end]] {
    foreach buffer $owned {
      if {[string match *_$flavour [[$buffer getMaster] getName]] && [balance_step $buffer -1]} {
        return $buffer
      }
    }
  }
  return ""
}

proc clock_trim {} {
  set endpoints [balance_endpoints]
  set measure [trim_measure $endpoints]
  set cost [trim_cost $measure]
  set tried {}
  for {set round 0} {$round < $::trim_rounds} {incr round} {
    lassign $cost worst spread_slow spread_fast latest
    puts [format "clock trim round %d: spread %.1f ps slow, %.1f ps fast (earliest arrivals), latest register %.1f ps" \
      $round $spread_slow $spread_fast $latest]
    if {$worst <= 1.0} {
      break
    }
    lassign $measure slow fast insertion
    # candidate moves on the worst figure, in order
    set moves {}
    set terms [list [expr {$spread_slow / $::trim_spread_limit}] slow \
      [expr {$spread_fast / $::trim_fast_spread_limit}] fast [expr {$latest / $::trim_insertion_limit}] insertion]
    foreach {value term} [lsort -stride 2 -real -decreasing -index 0 $terms] {
      if {$value <= 1.0} {
        continue
      }
      switch $term {
        slow {
          lappend moves [trim_index $slow min] 1 [trim_index $slow max] -1
        }
        fast {
          lappend moves [trim_index $fast min] 1 [trim_index $fast max] -1
        }
        insertion {
          lappend moves [trim_index $insertion max] -2
        }
      }
    }
    set accepted 0
    foreach {index direction} $moves {
      if {"$index,$direction" in $tried} {
        continue
      }
      lappend tried "$index,$direction"
      set endpoint [lindex $endpoints $index]
      # -2: faster, the region's own delay cells first
      set with_pads [expr {$direction == -2}]
      if {$with_pads} {
        set direction -1
      }
      set buffer [trim_step $endpoint $direction $with_pads]
      if {$buffer eq ""} {
        continue
      }
      set trial [trim_measure $endpoints]
      set trial_cost [trim_cost $trial]
      if {[lindex $trial_cost 0] < $worst - 0.001} {
        puts [format "  %s: %s a step %s, worst figure %.3f -> %.3f of its limit" [lindex $endpoint 0] \
          [$buffer getName] [expr {$direction > 0 ? "slower" : "faster"}] $worst [lindex $trial_cost 0]]
        set measure $trial
        set cost $trial_cost
        set accepted 1
        # a later move may try this endpoint again
        set tried {}
        break
      }
      balance_step $buffer [expr {-$direction}]
    }
    if {!$accepted} {
      puts "clock trim: no step improves the worst figure"
      break
    }
  }
  lassign $cost worst spread_slow spread_fast latest
  puts [format "clock trim: spread %.1f ps slow, %.1f ps fast (earliest arrivals), latest register %.1f ps" \
    $spread_slow $spread_fast $latest]
}
