#!/usr/bin/env python3
"""Report the top's core_clk tree by regional gate and corner, and judge it against the plan's limits."""

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Registers are found by walking each clock net through buffers. The walk
# stops at a clock gate, whose output starts a region of its own.
COMMON_TCL = r"""
set registers {}
proc walk {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    if {[string match ICG* [$master getName]]} {
      continue
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    } elseif {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[walk [$output getNet]]
    }
  }
  return $sinks
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc late {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $name"
  }
  return $value
}
proc report_sinks {region sinks offset} {
  if {![llength $sinks]} {
    error "region $region has no registers"
  }
  set values {}
  set flops 0
  foreach iterm $sinks {
    set value [expr {[late [pin_name $iterm]] - $offset}]
    lappend values $value
    dict set ::registers [string map {\\ {}} [[$iterm getInst] getName]] $value
    if {[[[$iterm getInst] getMaster] isSequential]} { incr flops }
  }
  puts "region\t$region\t[tcl::mathfunc::min {*}$values]\t[tcl::mathfunc::max {*}$values]\t$flops\t[llength $sinks]"
}

# tree below a gate, level by level: buffers, their input arrivals, sinks
proc report_levels {region net offset} {
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    incr level
    set arrivals {}
    set sinks 0
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm Y]
        if {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend arrivals [expr {[late [pin_name $iterm]] - $offset}]
          lappend next [$output getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
          incr sinks
        }
      }
    }
    set low ""
    set high ""
    if {[llength $arrivals]} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
    }
    puts "level\t$region\t$level\t[llength $arrivals]\t$sinks\t$low\t$high"
    set nets $next
  }
}
"""

TOP_TCL = r"""
source $env(FLOW_SETTINGS)
read_libraries $env(CORNER)
read_db $env(ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
if {$env(SPEF) ne ""} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match */u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} { error "no regional gate" }
foreach gate $gates {
  set region [string range [$gate getName] 0 end-6]
  puts "gate\t$region\t[late [$gate getName]/CLK]"
  report_sinks $region [walk [[$gate findITerm GCLK] getNet]] 0
  if {$env(STAGES)} {
    report_levels $region [[$gate findITerm GCLK] getNet] 0
  }
}

# partitions, their pins as gates and their registers from the partition's run
set top_registers {}
set root [$block findNet core_clk_root]
if {$root eq "NULL"} { error "no net core_clk_root" }
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    error "core_clk_root drives [[$iterm getInst] getName] directly, so there is no trunk"
  }
}
set partitions {}
set ungated {}
foreach iterm [walk $root] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $iterm
  } else {
    lappend ungated $iterm
  }
}
report_sinks ungated $ungated 0
if {[llength $partitions] != 4} { error "[llength $partitions] partition clock pins on the trunk" }
foreach iterm $partitions {
  puts "pin\t[[$iterm getInst] getName]\t[late [pin_name $iterm]]"
}

# trunk, hop by hop from the root mux to each gate input and partition pin
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc trace_trunk {net driver hops} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set start [late [pin_name $driver]]
  lassign [centre $driver] x y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set arrival [late [pin_name $iterm]]
    lassign [centre $iterm] other_x other_y
    set hop [list [$inst getName] [$master getName] $arrival [expr {$arrival - $start}] \
      [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $micron}]]
    set output [$inst findITerm Y]
    if {([string match ICG* [$master getName]] && [string match */u_icg [$inst getName]]) || [$master isBlock]} {
      set index 0
      foreach step [concat $hops [list [concat $hop {{}}]]] {
        puts "hop\t[$inst getName]\t$index\t[join $step \t]"
        incr index
      }
    } elseif {[string match BUF* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend hop [late [pin_name $output]]
      trace_trunk [$output getNet] $output [concat $hops [list $hop]]
    }
  }
}
if {$env(STAGES)} {
  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { error "core_clk_root has no driving cell" }
  set root_hop [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] "" "" "" [late [pin_name $driver]]]
  trace_trunk $root $driver [list $root_hop]
}

# top registers on paths to and from each partition, found by walking
# the logic cones of its pins back and forth to the first registers
proc cone {net forward seen} {
  upvar $seen visited
  set found {}
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} { continue }
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} { continue }
    dict set visited $inst 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || $forward == [$other isInputSignal]} { continue }
      lappend found {*}[cone [$other getNet] $forward visited]
    }
  }
  return $found
}
foreach iterm $partitions {
  set inst [$iterm getInst]
  set name [$inst getName]
  set near {}
  set visited [dict create $inst 1]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL" || $pin eq $iterm} { continue }
    lappend near {*}[cone [$pin getNet] [$pin isOutputSignal] visited]
  }
  set arrivals {}
  foreach other [lsort -unique $near] {
    if {[dict exists $::registers $other]} {
      lappend arrivals [dict get $::registers $other]
    }
  }
  if {![llength $arrivals]} { error "no top register on a path with $name" }
  puts "boundary\t$name\t[tcl::mathfunc::min {*}$arrivals]\t[tcl::mathfunc::max {*}$arrivals]\t[llength $arrivals]"
}
"""

# The partition is timed with the SDC of its views, which has no driving
# cell, so that its latencies count from the pin as the top sees them.
PARTITION_TCL = r"""
source $env(FLOW_SETTINGS)
read_libraries $env(CORNER)
read_db $env(ODB)
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
source [file join $platform_dir setRC.tcl]
read_spef $env(SPEF)
set block [ord::get_db_block]
set port 0.0
set gate [$block findInst u_core_gate/u_icg]
if {$gate eq "NULL"} { error "no u_core_gate/u_icg" }
puts "gate\tpartition\t[expr {[late u_core_gate/u_icg/CLK] - $port}]"
report_sinks gated [walk [[$gate findITerm GCLK] getNet]] $port
if {$env(STAGES)} {
  report_levels gated [[$gate findITerm GCLK] getNet] $port
}
set ungated [walk [[$block findBTerm core_clk] getNet]]
foreach iterm [walk [[$gate findITerm CLK] getNet]] {
  lappend ungated $iterm
}
report_sinks ungated [lsort -unique $ungated] $port
"""


def run_session(script, environment, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(COMMON_TCL + script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", path],
                                capture_output=True, text=True, env={**os.environ, **environment}, cwd=ROOT)
    finally:
        os.unlink(path)
    errors = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if line.startswith("Error")]
    if result.returncode or errors:
        tail = "\n".join((errors or result.stdout.splitlines())[-5:])
        raise RuntimeError(f"{label}: openroad failed\n{tail}")
    records = [line.split("\t") for line in result.stdout.splitlines() if "\t" in line]
    if not records:
        raise RuntimeError(f"{label}: no figures")
    return records


def parse(records):
    figures = {"gate": {}, "region": {}, "pin": {}, "boundary": {}, "level": {}, "hop": {}}
    for record in records:
        kind, name, *values = record
        if kind == "level":
            figures["level"].setdefault(name, []).append([float(value) if value else None for value in values])
        elif kind == "hop":
            figures["hop"].setdefault(name, []).append(values)
        elif kind in figures:
            figures[kind][name] = [float(value) for value in values]
    return figures


def plain(name):
    return name.replace(chr(92), "")


def print_levels(name, levels):
    print(f"  {plain(name)}")
    for level, buffers, sinks, low, high in levels:
        arrivals = f"{low:7.1f} {high:7.1f}" if buffers else f"{'-':>7} {'-':>7}"
        print(f"    level {int(level):2d}  {int(buffers):4d} buffers  inputs at {arrivals}  {int(sinks):5d} sinks")


def print_stages(figures, inside, gate_delay):
    print("\ntrunk at SS, hop by hop: cell, arrival at its input and output, wire delay from the driver "
          "and the driver's distance, pin to pin (ps, um)")
    for endpoint in sorted(figures["hop"]):
        print(f"  {plain(endpoint)}")
        for index, instance, master, arrival, delay, distance, output in figures["hop"][endpoint]:
            cells = [f"    {plain(instance):<40} {master:<22}"]
            cells.append(f"{float(arrival):7.1f}" if arrival else f"{'-':>7}")
            cells.append(f"{float(output):7.1f}" if output else f"{'-':>7}")
            if delay:
                cells.append(f"wire {float(delay):5.1f} ps {float(distance):6.1f} um")
            print(" ".join(cells))
        if endpoint in figures["pin"]:
            print(f"    {'pin to gate':<63} +{gate_delay:.1f}")
    print("\nregional trees at SS, level by level below each gate (ps)")
    for name in sorted(figures["level"]):
        print_levels(name, figures["level"][name])
    print_levels("rld_channel, from its core_clk pin", inside["level"].get("gated", []))


def check(rows, label, value, limit, passed, unit="ps", digits=1):
    rows.append((label, f"{value:.{digits}f} {unit}", f"{limit} {unit}", "PASS" if passed else "FAIL"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the top's database")
    parser.add_argument("--spef", default="", help="the top's SPEF; placement estimates without it")
    parser.add_argument("--channel-odb", default="build/rld_channel/6_final.odb")
    parser.add_argument("--channel-spef", default="build/rld_channel/6_final.spef")
    parser.add_argument("--channel-lef", default="build/rld_channel/views/rld_channel.lef")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--stages", action="store_true", help="print the trunk hop by hop and each tree by level, at SS")
    parser.add_argument("--trunk-spread", type=float, default=20.0, help="largest spread of the 14 gate arrivals, ps")
    parser.add_argument("--top-insertion", type=float, default=350.0, help="largest insertion to a top sink, ps")
    parser.add_argument("--partition-insertion", type=float, default=595.0,
                        help="largest insertion to a partition flop, ps")
    parser.add_argument("--top-skew", type=float, default=80.0, help="largest skew among the top's sinks, ps")
    parser.add_argument("--partition-skew", type=float, default=100.0,
                        help="largest skew between a top sink and a partition flop, ps")
    parser.add_argument("--gated-share", type=float, default=95.0,
                        help="least share of core_clk flops behind a regional gate, percent")
    args = parser.parse_args()

    for name in [args.odb, args.channel_odb, args.channel_spef, args.channel_lef] + ([args.spef] if args.spef else []):
        if not Path(name).is_file():
            sys.exit(f"clock_report: no file {name}")
    corners = list(args.corners)
    if args.stages and "slow" not in corners:
        corners.insert(0, "slow")

    jobs = {}
    with ThreadPoolExecutor(max_workers=4) as pool:
        for corner in corners:
            stages = "1" if args.stages and corner == "slow" else "0"
            jobs[("partition", corner)] = pool.submit(run_session, PARTITION_TCL, {
                "FLOW_SETTINGS": str(ROOT / "flow/rld_channel/settings.tcl"), "CORNER": corner, "STAGES": stages,
                "ODB": str(Path(args.channel_odb).resolve()), "SPEF": str(Path(args.channel_spef).resolve()),
                "VIEWS_SDC": str(Path(args.channel_lef).resolve().with_name("rld_channel.views.sdc"))},
                f"rld_channel {corner}")
        for corner in corners:
            stages = "1" if args.stages and corner == "slow" else "0"
            jobs[("top", corner)] = pool.submit(run_session, TOP_TCL, {
                "FLOW_SETTINGS": str(ROOT / "flow/llanidloes_rld/settings.tcl"), "CORNER": corner, "STAGES": stages,
                "CHANNEL_LEF": str(Path(args.channel_lef).resolve()),
                "ODB": str(Path(args.odb).resolve()), "SPEF": str(Path(args.spef).resolve()) if args.spef else ""},
                f"llanidloes_rld {corner}")
        partition = {corner: parse(jobs[("partition", corner)].result()) for corner in corners}
        top = {corner: parse(jobs[("top", corner)].result()) for corner in corners}

    failures = []
    verdicts = []
    for corner in corners:
        label = CORNERS[corner]
        inside = partition[corner]
        figures = top[corner]
        gate_delay = inside["gate"]["partition"][0]
        if len(figures["gate"]) != 10 or len(figures["pin"]) != 4:
            failures.append(f"{label}: {len(figures['gate'])} top gates and {len(figures['pin'])} partition pins")
            continue

        rows = []
        arrivals = []
        top_low, top_high = [], []
        for name in sorted(figures["gate"]):
            arrival = figures["gate"][name][0]
            low, high, flops, sinks = figures["region"][name]
            arrivals.append(arrival)
            top_low.append(low)
            top_high.append(high)
            rows.append((name, arrival, low, high, high - low, "", int(flops), int(sinks)))
        low, high, flops, sinks = figures["region"]["ungated"]
        top_low.append(low)
        top_high.append(high)
        rows.append(("ungated", None, low, high, high - low, "", int(flops), int(sinks)))
        inner_low, inner_high = inside["region"]["gated"][:2]
        # every core_clk flop of the partition, behind its gate or not
        every_low = min(inner_low, inside["region"]["ungated"][0])
        every_high = max(inner_high, inside["region"]["ungated"][1])
        partition_high = []
        between = []
        for name in sorted(figures["pin"]):
            pin = figures["pin"][name][0]
            arrival = pin + gate_delay
            arrivals.append(arrival)
            boundary_low, boundary_high = figures["boundary"][name][:2]
            boundary = max(pin + inner_high - boundary_low, boundary_high - (pin + inner_low))
            partition_high.append(pin + every_high)
            between.append(max(pin + every_high - min(top_low), max(top_high) - (pin + every_low)))
            rows.append((name, arrival, pin + inner_low, pin + inner_high, inner_high - inner_low,
                         f"{boundary:.1f}", int(inside["region"]["gated"][2]), int(inside["region"]["gated"][3])))

        print(f"\ncore_clk at {label}, ps (partition pin to gate {gate_delay:.1f} ps)")
        print(f"{'region':<28} {'trunk':>7} {'ins min':>8} {'ins max':>8} {'skew':>6} {'to top':>7} {'flops':>6} {'sinks':>6}")
        for name, arrival, low, high, skew, boundary, flops, sinks in rows:
            trunk = f"{arrival:.1f}" if arrival is not None else "-"
            print(f"{plain(name):<28} {trunk:>7} {low:8.1f} {high:8.1f} {skew:6.1f} {boundary:>7} {flops:6d} {sinks:6d}")
        print(f"partition ungated flops {inside['region']['ungated'][0]:.1f} to {inside['region']['ungated'][1]:.1f} ps "
              f"from the pin, {int(inside['region']['ungated'][2])} flops")

        results = []
        spread = max(arrivals) - min(arrivals)
        check(results, "trunk spread at the 14 gate inputs", spread, f"at most {args.trunk_spread:g}",
              spread <= args.trunk_spread)
        check(results, "insertion to top flops and SRAM clock pins", max(top_high), f"at most {args.top_insertion:g}",
              max(top_high) <= args.top_insertion)
        check(results, "insertion to partition flops", max(partition_high), f"at most {args.partition_insertion:g}",
              max(partition_high) <= args.partition_insertion)
        skew = max(top_high) - min(top_low)
        check(results, "skew within the top", skew, f"at most {args.top_skew:g}", skew <= args.top_skew)
        check(results, "skew between top and partition flops", max(between), f"at most {args.partition_skew:g}",
              max(between) <= args.partition_skew)
        width = max(len(row[0]) for row in results)
        print(f"checks at {label}")
        for name, value, limit, verdict in results:
            print(f"  {name:<{width}}  {value:>9}  {limit:<15}  {verdict}")
        verdicts += [(label, *row) for row in results]

    corner = corners[0]
    figures = top[corner]
    inside = partition[corner]
    gated_top = sum(values[2] for name, values in figures["region"].items() if name != "ungated")
    ungated_top = figures["region"]["ungated"][2]
    gated_partition = inside["region"]["gated"][2]
    ungated_partition = inside["region"]["ungated"][2]
    gated = gated_top + 4 * gated_partition
    total = gated + ungated_top + 4 * ungated_partition
    share = 100 * gated / total
    print(f"\ncore_clk flops behind a regional gate: {gated:.0f} of {total:.0f} ({share:.2f}%), "
          f"top {gated_top:.0f} of {gated_top + ungated_top:.0f}, "
          f"each partition {gated_partition:.0f} of {gated_partition + ungated_partition:.0f}")
    results = []
    check(results, "core_clk flops behind a regional gate", share, f"at least {args.gated_share:g}",
          share >= args.gated_share, "%", 2)
    print(f"  {results[0][0]}  {results[0][1]}  {results[0][2]}  {results[0][3]}")
    verdicts += [("all", *row) for row in results]

    if args.stages and not failures:
        print_stages(top["slow"], partition["slow"], partition["slow"]["gate"]["partition"][0])

    missed = [f"{corner} {name}" for corner, name, value, limit, verdict in verdicts if verdict == "FAIL"]
    if failures or missed:
        print(f"\nclock_report: {len(missed)} of {len(verdicts)} checks failed, {len(failures)} corners not measured")
        sys.exit("clock_report: " + "; ".join(failures + missed))
    print(f"\nclock_report: all {len(verdicts)} checks passed")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit(f"clock_report: {error}")
