# trunk balance on the extracted top, by threshold-voltage steps
#
# Sourced by eco.tcl in a session that has the slow and fast corners loaded
# with the routed parasitics. The endpoints are the trunk's 14: the gates'
# clock inputs and the partitions' core_clk pins. Each endpoint owns the
# buffers between it and the first net that also feeds another endpoint
# (its branch buffer, delay cells and tap). Those step along the ladder
# below, slower where the endpoint is early at both corners, one cell an
# endpoint a round, until no endpoint is more than the tolerance ahead of
# the latest arrival before the balance at either corner. A step that takes
# an endpoint more than the tolerance past that arrival is taken back, and
# that endpoint is left as it is. The trunk's latest arrival does not grow.
#
# The fast corner's figure is the earliest arrival (arrival_min_rise) in a
# session that has both corners loaded, since the timer's pin properties
# take no corner. On 5_3_fill it read 13.4 ps below the latest arrival of a
# session with the fast corner alone at the sequencer's gate and 20.3 ps
# below at the solver's, so the project's clock report, which takes the
# latest arrival at each corner, judges the result.

set balance_ladder {SL L R}
# the partitions' gate stands this far behind their pin in their own views
# (clock report of the routed partition), at the slow and fast corners
set balance_pin_to_gate {4.3 4.7}
set balance_tolerance 4.0
set balance_rounds 10

proc balance_endpoints {} {
  set block [ord::get_db_block]
  set endpoints {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set block_pin [expr {[$master getName] eq "rld_channel"}]
    if {$block_pin} {
      set iterm [$inst findITerm core_clk]
    } elseif {[string match ICG* [$master getName]] && [string match */u_icg [$inst getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    # the buffers that drive this endpoint alone, nearest first
    set knobs {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set others 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && $load ne $iterm && ![string match enable_feed_* [[$load getInst] getName]]
            && [lsearch -exact $knobs [$load getInst]] < 0} {
          incr others
        }
      }
      if {$others} {
        break
      }
      lappend knobs $buffer
      set iterm [$buffer findITerm A]
      set net [$iterm getNet]
    }
    set pin [expr {$block_pin ? "[$inst getName]/core_clk" : "[$inst getName]/CLK"}]
    lappend endpoints [list [$inst getName] $pin $block_pin $knobs]
  }
  return $endpoints
}

# arrival at the slow corner (latest) and at the fast corner (earliest)
proc balance_arrivals {endpoint} {
  lassign $endpoint name pin block
  set pin_object [get_pins $pin]
  set slow [expr {[get_property $pin_object arrival_max_rise]}]
  set fast [expr {[get_property $pin_object arrival_min_rise]}]
  if {$block} {
    set slow [expr {$slow + [lindex $::balance_pin_to_gate 0]}]
    set fast [expr {$fast + [lindex $::balance_pin_to_gate 1]}]
  }
  return [list $slow $fast]
}

# one step of a buffer along the ladder, +1 slower, -1 faster; 0 if none
proc balance_step {buffer direction} {
  set name [[$buffer getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> base flavour]} {
    return 0
  }
  set index [expr {[lsearch -exact $::balance_ladder $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::balance_ladder]} {
    return 0
  }
  set master [[ord::get_db] findMaster $base[lindex $::balance_ladder $index]]
  if {$master eq "NULL"} {
    return 0
  }
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster $master
  $buffer setDoNotTouch $kept
  return 1
}

proc balance_report {endpoints} {
  set table {}
  foreach endpoint $endpoints {
    lassign [balance_arrivals $endpoint] slow fast
    lappend table [list [lindex $endpoint 0] $slow $fast]
  }
  return $table
}

proc trunk_balance {} {
  set endpoints [balance_endpoints]
  foreach endpoint $endpoints {
    lassign $endpoint name pin block owned
    puts [format "trunk endpoint %-34s owns %s" $name [join [lmap buffer $owned {format "%s (%s)" [$buffer getName] [[$buffer getMaster] getName]}] ", "]]
  }
  set frozen {}
  set last_steps {}
  set tolerance $::balance_tolerance
  for {set round 0} {$round <= $::balance_rounds} {incr round} {
    set table [balance_report $endpoints]
    set slow_values [lmap row $table {lindex $row 1}]
    set fast_values [lmap row $table {lindex $row 2}]
    set slow_max [tcl::mathfunc::max {*}$slow_values]
    set fast_max [tcl::mathfunc::max {*}$fast_values]
    if {$round == 0} {
      # the latest arrival at each corner before any step is the target,
      # so that the balance never makes the trunk later
      set slow_target $slow_max
      set fast_target $fast_max
    }
    puts [format "trunk balance round %d: slow %.1f to %.1f ps (spread %.1f), fast %.1f to %.1f ps (spread %.1f)" $round \
      [tcl::mathfunc::min {*}$slow_values] $slow_max [expr {$slow_max - [tcl::mathfunc::min {*}$slow_values]}] \
      [tcl::mathfunc::min {*}$fast_values] $fast_max [expr {$fast_max - [tcl::mathfunc::min {*}$fast_values]}]]
    if {$round == $::balance_rounds} {
      break
    }
    # overshoot: a step of the last round that made a new latest is taken back
    set reverted 0
    foreach {index buffer direction} $last_steps {
      lassign [lindex $table $index] name slow fast
      if {$direction > 0 && ($slow > $slow_target + $tolerance || $fast > $fast_target + $tolerance)} {
        balance_step $buffer -1
        lappend frozen $index
        incr reverted
        puts [format "  %s: step on %s taken back (%.1f / %.1f ps past the target)" $name [$buffer getName] \
          [expr {$slow - $slow_target}] [expr {$fast - $fast_target}]]
      }
    }
    if {$reverted} {
      set last_steps {}
      continue
    }
    set last_steps {}
    set index 0
    foreach row $table endpoint $endpoints {
      lassign $row name slow fast
      set owned [lindex $endpoint 3]
      if {$index ni $frozen && $slow_target - $slow > $tolerance && $fast_target - $fast > $tolerance} {
        foreach buffer $owned {
          if {[balance_step $buffer 1]} {
            lappend last_steps $index $buffer 1
            break
          }
        }
      }
      incr index
    }
    if {![llength $last_steps]} {
      break
    }
  }
  foreach row [balance_report $endpoints] {
    lassign $row name slow fast
    puts [format "trunk arrival at %-34s %.1f ps slow, %.1f ps fast" $name $slow $fast]
  }
}
