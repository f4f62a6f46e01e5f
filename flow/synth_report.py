#!/usr/bin/env python3
"""Cells, flops and area of a synthesized netlist for each instance under its top, and the Vt mix."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^  (\\\S+|\w+)\s+(\\\S+|\w+)\s*\($", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_areas(lib_dir):
    areas = {}
    for path in sorted(Path(lib_dir).glob("*_SS_*.lib*")) + sorted(Path(lib_dir).glob("fakeram*.lib")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def read_netlist(path):
    text = Path(path).read_text()
    starts = [(match.start(), clean(match.group(1))) for match in MODULE.finditer(text)]
    modules = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        modules[name] = [(clean(kind), clean(instance)) for kind, instance in INSTANCE.findall(body)]
    return modules


def flatten(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = Counter()
    for kind, _ in modules[name]:
        if kind in modules:
            cells.update(flatten(modules, kind, memo))
        else:
            cells[kind] += 1
    memo[name] = cells
    return cells


def summary(cells, areas):
    count = sum(n for kind, n in cells.items() if not kind.startswith("TAPCELL"))
    flops = sum(n for kind, n in cells.items() if SEQUENTIAL.match(kind))
    missing = sorted(kind for kind in cells if kind not in areas)
    if missing:
        sys.exit(f"synth_report: no area for {', '.join(missing)}")
    area = sum(areas[kind] * n for kind, n in cells.items())
    return count, flops, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--slvt-limit", type=float, default=0.25)
    args = parser.parse_args()

    areas = read_areas(args.lib_dir)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"synth_report: no module {args.top} in {args.netlist}")
    memo = {}
    rows = []
    own = Counter()
    black_boxes = []
    for kind, instance in modules[args.top]:
        if kind in modules:
            rows.append((instance, kind.split("$")[0], *summary(flatten(modules, kind, memo), areas)))
        elif kind in areas:
            own[kind] += 1
        else:
            black_boxes.append(f"{instance} ({kind})")
    rows.sort(key=lambda row: -row[2])
    rows.append(("(top level)", args.top, *summary(own, areas)))
    total = flatten(modules, args.top, memo)
    for kind in [kind for kind in total if kind not in areas]:
        del total[kind]
    count, flops, area = summary(total, areas)

    width = max(len(row[0]) for row in rows) + 2
    print(f"{'instance':<{width}}{'module':<24}{'cells':>8}{'flops':>8}{'area um2':>11}")
    for instance, module, cells, registers, cell_area in rows:
        print(f"{instance:<{width}}{module:<24}{cells:>8}{registers:>8}{cell_area:>11.1f}")
    print(f"{'total':<{width}}{'':<24}{count:>8}{flops:>8}{area:>11.1f}")
    if black_boxes:
        print(f"black boxes: {', '.join(black_boxes)}")

    flavours = Counter()
    for kind, n in total.items():
        match = FLAVOUR.search(kind)
        flavours[match.group(1) if match else "other"] += n
    print("vt mix: " + ", ".join(f"{flavour} {n} ({n / count:.1%})" for flavour, n in sorted(flavours.items())))
    if flavours["SL"] > args.slvt_limit * count:
        sys.exit(f"synth_report: SLVT share {flavours['SL'] / count:.1%} over {args.slvt_limit:.0%}")


if __name__ == "__main__":
    main()
