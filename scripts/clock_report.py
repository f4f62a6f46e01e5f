#!/usr/bin/env python3
"""Report the top's core_clk tree by regional gate and corner."""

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
    figures = {"gate": {}, "region": {}, "pin": {}, "boundary": {}}
    for record in records:
        kind, name, *values = record
        if kind in figures:
            figures[kind][name] = [float(value) for value in values]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the top's database")
    parser.add_argument("--spef", default="", help="the top's SPEF; placement estimates without it")
    parser.add_argument("--channel-odb", default="build/rld_channel/6_final.odb")
    parser.add_argument("--channel-spef", default="build/rld_channel/6_final.spef")
    parser.add_argument("--channel-lef", default="build/rld_channel/views/rld_channel.lef")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()

    for name in [args.odb, args.channel_odb, args.channel_spef, args.channel_lef] + ([args.spef] if args.spef else []):
        if not Path(name).is_file():
            sys.exit(f"clock_report: no file {name}")

    jobs = {}
    with ThreadPoolExecutor(max_workers=4) as pool:
        for corner in args.corners:
            jobs[("partition", corner)] = pool.submit(run_session, PARTITION_TCL, {
                "FLOW_SETTINGS": str(ROOT / "flow/rld_channel/settings.tcl"), "CORNER": corner,
                "ODB": str(Path(args.channel_odb).resolve()), "SPEF": str(Path(args.channel_spef).resolve()),
                "VIEWS_SDC": str(Path(args.channel_lef).resolve().with_name("rld_channel.views.sdc"))},
                f"rld_channel {corner}")
        for corner in args.corners:
            jobs[("top", corner)] = pool.submit(run_session, TOP_TCL, {
                "FLOW_SETTINGS": str(ROOT / "flow/llanidloes_rld/settings.tcl"), "CORNER": corner,
                "CHANNEL_LEF": str(Path(args.channel_lef).resolve()),
                "ODB": str(Path(args.odb).resolve()), "SPEF": str(Path(args.spef).resolve()) if args.spef else ""},
                f"llanidloes_rld {corner}")
        partition = {corner: parse(jobs[("partition", corner)].result()) for corner in args.corners}
        top = {corner: parse(jobs[("top", corner)].result()) for corner in args.corners}

    failures = []
    for corner in args.corners:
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
        for name in sorted(figures["pin"]):
            pin = figures["pin"][name][0]
            arrival = pin + gate_delay
            arrivals.append(arrival)
            boundary_low, boundary_high = figures["boundary"][name][:2]
            boundary = max(pin + inner_high - boundary_low, boundary_high - (pin + inner_low))
            rows.append((name, arrival, pin + inner_low, pin + inner_high, inner_high - inner_low,
                         f"{boundary:.1f}", int(inside["region"]["gated"][2]), int(inside["region"]["gated"][3])))

        print(f"\ncore_clk at {label}, ps (partition pin to gate {gate_delay:.1f} ps)")
        print(f"{'region':<28} {'trunk':>7} {'ins min':>8} {'ins max':>8} {'skew':>6} {'to top':>7} {'flops':>6} {'sinks':>6}")
        for name, arrival, low, high, skew, boundary, flops, sinks in rows:
            trunk = f"{arrival:.1f}" if arrival is not None else "-"
            print(f"{name.replace(chr(92), ''):<28} {trunk:>7} {low:8.1f} {high:8.1f} {skew:6.1f} {boundary:>7} {flops:6d} {sinks:6d}")
        print(f"trunk spread at the 14 gates {max(arrivals) - min(arrivals):.1f} ps, "
              f"top skew {max(top_high) - min(top_low):.1f} ps, top insertion up to {max(top_high):.1f} ps")

    corner = args.corners[0]
    figures = top[corner]
    inside = partition[corner]
    gated_top = sum(values[2] for name, values in figures["region"].items() if name != "ungated")
    ungated_top = figures["region"]["ungated"][2]
    gated_partition = inside["region"]["gated"][2]
    ungated_partition = inside["region"]["ungated"][2]
    gated = gated_top + 4 * gated_partition
    total = gated + ungated_top + 4 * ungated_partition
    print(f"\ncore_clk flops behind a regional gate: {gated:.0f} of {total:.0f} ({100 * gated / total:.2f}%), "
          f"top {gated_top:.0f} of {gated_top + ungated_top:.0f}, "
          f"each partition {gated_partition:.0f} of {gated_partition + ungated_partition:.0f}")

    if failures:
        sys.exit("clock_report: " + "; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit(f"clock_report: {error}")
