# clock trim on the extracted top, by threshold-voltage steps
#
# Sourced by eco_electrical.tcl after trunk_balance.tcl, in a session with
# the slow and fast corners loaded. The trunk balance of the functional ECO
# evens the 14 trunk endpoints at SS and at FF, but judges neither the
# regions' latest registers nor the two spreads together: on 6_1_eco_func
# the trunk spread at FF read 21.9 ps and bank 7's latest register 351.6 ps
# at SS in the clock report. This local search steps one buffer at a time,
# on the figure furthest beyond its limit: the trunk spread at SS, the
# trunk spread at FF, the latest register or SRAM clock pin below any gate
# at SS, and the skew between the partitions' latest flop and the top's
# earliest register at SS. A spread moves by the earliest endpoint a step
# slower or the latest a step faster; a region beyond its limit by its own
# delay cells after its gate a step faster, then its trunk buffers; the skew
# by the latest partition a step faster or the earliest region a step
# slower. A step is kept only if the sum of the figures' excesses over
# their limits falls.
#
# The trim runs first in its session, on the extracted parasitics alone:
# run after the slew repair, it judged nets that the repair had changed by
# estimates, and 18.3 ps and 350.0 ps in the session came out 25.0 ps and
# 353.1 ps on the final database.

set trim_spread_limit 20.0
# The session reads the earliest arrival at the fast corner, which gave a
# spread of 19.6 ps on 6_1_eco_func where the clock report, with the latest
# arrival of a session at FF alone, gave 21.9 ps; so that spread is held
# to 17 ps here.
set trim_fast_spread_limit 17.0
# The plan's 10 ps margin under its 350 ps. Trimmed to 349 ps, the release
# top read 350.1 ps after the later repairs and routes.
set trim_insertion_limit 340.0
set trim_rounds 20
# Skew between top and partition flops, limit 100 ps. The partition's
# latest flop stands this far after its pin at SS, in the partition's run
# with the clock edge of its models (the clock report's partition ungated
# flops); the top's earliest is read below each gate. The aim keeps 5 ps
# for the later repairs.
set trim_partition_latest 215.1
set trim_skew_limit 95.0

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

# earliest register or SRAM clock pin below a gate, or below the ungated
# branch's tap, at the slow corner
proc trim_region_earliest {gate_name {pin GCLK}} {
  set gate [[ord::get_db_block] findInst $gate_name]
  set earliest ""
  set nets [list [[$gate findITerm $pin] getNet]]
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
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $earliest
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
  set earliest {}
  foreach endpoint $endpoints {
    lassign [balance_arrivals $endpoint] s f
    lappend slow $s
    lappend fast $f
    if {[lindex $endpoint 2]} {
      lappend insertion 0.0
      lappend earliest ""
    } else {
      lappend insertion [trim_region_latest [lindex $endpoint 0]]
      lappend earliest [trim_region_earliest [lindex $endpoint 0]]
    }
  }
  return [list $slow $fast $insertion $earliest]
}

# skew between the partitions' latest flop and the top's earliest register
# at SS, with the endpoints that set each side
proc trim_skew {endpoints measure} {
  lassign $measure slow fast insertion earliest
  set partition_high ""
  set partition_index -1
  set top_low ""
  set top_index -1
  set index 0
  foreach endpoint $endpoints value $slow first $earliest {
    if {[lindex $endpoint 2]} {
      set high [expr {$value - [lindex $::balance_pin_to_gate 0] + $::trim_partition_latest}]
      if {$partition_high eq "" || $high > $partition_high} {
        set partition_high $high
        set partition_index $index
      }
    } elseif {$first ne "" && ($top_low eq "" || $first < $top_low)} {
      set top_low $first
      set top_index $index
    }
    incr index
  }
  # The ungated branch counts among the top's registers, though no step of
  # the trim moves it.
  if {[[ord::get_db_block] findInst trunk_tap_ungated] ne "NULL"} {
    set top_low [expr {min($top_low, [trim_region_earliest trunk_tap_ungated Y])}]
  }
  return [list [expr {$partition_high - $top_low}] $partition_index $top_index]
}

# The cost is the sum of every figure's excess over its limit, as a share
# of the limit: the two spreads and each region's latest register. With
# the largest share alone as the cost, a step on one of several regions
# just over the limit changed too little to count.
proc trim_cost {endpoints measure} {
  lassign $measure slow fast insertion
  set spread_slow [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
  set spread_fast [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
  set excess [expr {max(0.0, $spread_slow / $::trim_spread_limit - 1.0) + max(0.0, $spread_fast / $::trim_fast_spread_limit - 1.0)}]
  foreach latest $insertion {
    set excess [expr {$excess + max(0.0, $latest / $::trim_insertion_limit - 1.0)}]
  }
  set skew [lindex [trim_skew $endpoints $measure] 0]
  set excess [expr {$excess + max(0.0, $skew / $::trim_skew_limit - 1.0)}]
  return [list $excess $spread_slow $spread_fast [tcl::mathfunc::max {*}$insertion] $skew]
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
  set cost [trim_cost $endpoints $measure]
  set tried {}
  for {set round 0} {$round < $::trim_rounds} {incr round} {
    lassign $cost excess spread_slow spread_fast latest skew
    puts [format "clock trim round %d: spread %.1f ps slow, %.1f ps fast (earliest arrivals), latest register %.1f ps, top to partition skew %.1f ps, excess %.4f" \
      $round $spread_slow $spread_fast $latest $skew $excess]
    if {$excess <= 0.0} {
      break
    }
    lassign $measure slow fast insertion
    # candidate moves on each figure beyond its limit, the largest first
    set terms {}
    if {$spread_slow > $::trim_spread_limit} {
      lappend terms [expr {$spread_slow / $::trim_spread_limit}] [list [trim_index $slow min] 1 [trim_index $slow max] -1]
    }
    if {$spread_fast > $::trim_fast_spread_limit} {
      lappend terms [expr {$spread_fast / $::trim_fast_spread_limit}] [list [trim_index $fast min] 1 [trim_index $fast max] -1]
    }
    set index 0
    foreach value $insertion {
      if {$value > $::trim_insertion_limit} {
        # -2: faster, the region's own delay cells first
        lappend terms [expr {$value / $::trim_insertion_limit}] [list $index -2]
      }
      incr index
    }
    # the skew: the latest partition a step earlier, the earliest top region
    # a step later
    if {$skew > $::trim_skew_limit} {
      lassign [trim_skew $endpoints $measure] skew_value partition_index top_index
      lappend terms [expr {$skew / $::trim_skew_limit}] [list $partition_index -1 $top_index 1]
    }
    set moves {}
    foreach {value pairs} [lsort -stride 2 -real -decreasing -index 0 $terms] {
      lappend moves {*}$pairs
    }
    set accepted 0
    foreach {index direction} $moves {
      if {"$index,$direction" in $tried} {
        continue
      }
      lappend tried "$index,$direction"
      set endpoint [lindex $endpoints $index]
      set with_pads [expr {$direction == -2}]
      set step [expr {$with_pads ? -1 : $direction}]
      set buffer [trim_step $endpoint $step $with_pads]
      if {$buffer eq ""} {
        continue
      }
      set trial [trim_measure $endpoints]
      set trial_cost [trim_cost $endpoints $trial]
      if {[lindex $trial_cost 0] < $excess - 1e-6} {
        puts [format "  %s: %s a step %s, excess %.4f -> %.4f" [lindex $endpoint 0] \
          [$buffer getName] [expr {$step > 0 ? "slower" : "faster"}] $excess [lindex $trial_cost 0]]
        set measure $trial
        set cost $trial_cost
        set accepted 1
        # a later move may try this endpoint again
        set tried {}
        break
      }
      balance_step $buffer [expr {-$step}]
    }
    if {!$accepted} {
      puts "clock trim: no step lowers the excess"
      break
    }
  }
  lassign $cost excess spread_slow spread_fast latest skew
  puts [format "clock trim: spread %.1f ps slow, %.1f ps fast (earliest arrivals), latest register %.1f ps, top to partition skew %.1f ps" \
    $spread_slow $spread_fast $latest $skew]
}
