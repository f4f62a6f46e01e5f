#!/usr/bin/env python3
"""Utilization, threshold flavours and routing layers of a level's final database."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "rld_channel": {"settings": "flow/rld_channel/settings.tcl", "top_layer": "M6"},
    "llanidloes_rld": {"settings": "flow/llanidloes_rld/settings.tcl", "top_layer": "M7"},
}
PARTITION = "rld_channel"
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
DESIGN_AREA = re.compile(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization")


def tcl_setting(path, name):
    for line in (ROOT / path).read_text().splitlines():
        match = re.match(rf"\s*set\s+{name}\s+([-\w.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"no {name} in {path}")


class Level:
    def __init__(self, name, block):
        self.name = name
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.rows = []
        self.failures = []
        self.shapes = ""

    def row(self, figure, value, target="", verdict=""):
        self.rows.append((figure, value, target, verdict))

    def fail(self, message):
        self.failures.append(message)


def kind(master):
    if master.isBlock():
        return "block"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP"):
        return "tap"
    return "cell"


def cell_areas(block, dbu):
    """Area of every instance other than fill, by kind, in um2."""
    areas = {"block": 0.0, "tap": 0.0, "cell": 0.0, "partition": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        found = kind(master)
        if found == "fill":
            continue
        if master.getName() == PARTITION:
            found = "partition"
        areas[found] += master.getWidth() * master.getHeight() / dbu ** 2
    return areas


def partition_area(level, path):
    import odb
    if not path.is_file():
        level.fail(f"no partition database {path} for the cell area inside the partitions")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    inner = db.getChip().getBlock()
    if inner.getName() != PARTITION:
        level.fail(f"{path} holds {inner.getName()}, not {PARTITION}")
        return None
    areas = cell_areas(inner, inner.getDbUnitsPerMicron())
    return areas["cell"] + areas["tap"]


def measure_utilization(level, target, margin, design, partition_odb):
    block = level.block
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / level.dbu ** 2
    areas = cell_areas(block, level.dbu)
    partitions = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION)

    # the plan's figure: every cell but fill, the macros and the cells inside the partitions
    used = areas["cell"] + areas["tap"] + areas["block"]
    if partitions:
        inner = partition_area(level, partition_odb)
        if inner is None:
            return
        used += partitions * inner
    planned = target["utilization"]
    utilization = used / core_area
    passed = abs(utilization - planned) <= margin
    level.row("utilization, plan", f"{utilization:.3f}", f"{planned:.2f} within {margin:.2f}",
              "PASS" if passed else "FAIL")
    if not passed:
        level.fail(f"utilization {utilization:.3f} more than {margin:.2f} from the plan's {planned:.2f}")

    free = core_area - areas["block"] - areas["partition"]
    level.row("utilization, cells over free core", f"{areas['cell'] / free:.3f}",
              f"free core {free:,.1f} um2")

    captured = design.evalTclString("utl::redirectStringBegin\nreport_design_area\nutl::redirectStringEnd")
    match = DESIGN_AREA.search(captured or "")
    if not match:
        level.fail(f"report_design_area gave no figure: {captured!r}")
        return
    level.row("utilization, report_design_area", f"{float(match.group(2)) / 100:.2f}",
              f"{float(match.group(1)):,.0f} um2")


def measure_flavours(level, limit):
    counts = {flavour: 0 for flavour in FLAVOURS}
    unknown = set()
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if kind(master) != "cell":
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix in counts:
            counts[suffix] += 1
        else:
            unknown.add(master.getName())
    if unknown:
        level.fail(f"{len(unknown)} masters of no known flavour, the first {sorted(unknown)[0]}")
        return
    total = sum(counts.values())
    if not total:
        level.fail("no cells to count flavours on")
        return
    level.row("cells, without fill, decaps and taps", f"{total:,}")
    for suffix, name in FLAVOURS.items():
        share = counts[suffix] / total
        if suffix == "SL":
            verdict = "PASS" if share <= limit else "FAIL"
            level.row(f"{name} cells", f"{counts[suffix]:,} ({share:.1%})", f"at most {limit:.0%}", verdict)
            if share > limit:
                level.fail(f"SLVT share {share:.1%} above {limit:.0%}")
        else:
            level.row(f"{name} cells", f"{counts[suffix]:,} ({share:.1%})")


def wire_layers(wire, layers):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layer = decoder.getLayer()
            layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for layer in (via.getBottomLayer(), via.getTopLayer()):
                layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
        opcode = decoder.next()


def measure_layers(level, top_layer):
    tech = level.block.getDb().getTech()
    limit = tech.findLayer(top_layer)
    if limit is None or limit.getRoutingLevel() == 0:
        level.fail(f"no routing layer {top_layer}")
        return
    layers = {}
    unrouted = []
    global_only = []
    nets = 0
    for net in level.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        wire = net.getWire()
        for swire in net.getSWires():
            for box in swire.getWires():
                names = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    names = [via.getBottomLayer(), via.getTopLayer()]
                for layer in names:
                    layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1 and not net.getSWires():
                unrouted.append(net.getName())
            continue
        if wire.isGlobalWire():
            global_only.append(net.getName())
            continue
        wire_layers(wire, layers)
    if unrouted:
        level.fail(f"{len(unrouted)} signal nets without wires, the first {unrouted[0]}")
    if global_only:
        level.fail(f"{len(global_only)} signal nets with global routes only, the first {global_only[0]}")
    if not layers:
        level.fail("no signal wire found")
        return
    order = sorted(layers, key=lambda name: tech.findLayer(name).getRoutingLevel())
    above = [name for name in order if tech.findLayer(name).getRoutingLevel() > limit.getRoutingLevel()]
    verdict = "FAIL" if above else "PASS"
    level.row("signal and clock layers", f"{order[0]}-{order[-1]}", f"M1-{top_layer}", verdict)
    if above:
        level.fail(f"signal or clock wires on {', '.join(above)}, above {top_layer}")
    level.row("signal and clock nets", f"{nets:,}")
    level.shapes = " ".join(f"{name} {layers[name]}" for name in order)


def report(level, path):
    width = [max(len(row[column]) for row in level.rows) for column in range(4)]
    lines = [f"{level.name}: {path}"]
    for figure, value, target, verdict in level.rows:
        lines.append(f"  {figure.ljust(width[0])}  {value.ljust(width[1])}  {target.ljust(width[2])}  {verdict}".rstrip())
    if level.shapes:
        lines.append(f"  wire shapes and via ends per layer: {level.shapes}")
    for failure in level.failures:
        lines.append(f"  FAIL {failure}")
    verdicts = [row[3] for row in level.rows if row[3]]
    if level.failures:
        lines.append(f"level_metrics: {level.name} {len(level.failures)} failed")
    else:
        lines.append(f"level_metrics: {level.name} all {len(verdicts)} checks passed")
    return lines


def run(args):
    from openroad import Design, Tech

    target = dict(LEVELS[args.level])
    target["utilization"] = tcl_setting(target["settings"], "target_utilization")
    if args.top_layer:
        target["top_layer"] = args.top_layer
    limit = args.slvt_limit
    if limit is None:
        limit = tcl_setting("flow/common.tcl", "slvt_limit")
    if args.report:
        Path(args.report).unlink(missing_ok=True)
    path = Path(args.odb)
    if not path.is_file():
        print(f"level_metrics: no database {path}")
        return 1
    # the Tech object must outlive the design
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    if block is None or block.getName() != args.level:
        print(f"level_metrics: {path} holds {block.getName() if block else 'no block'}, not {args.level}")
        return 1
    level = Level(args.level, block)
    measure_utilization(level, target, args.utilization_margin, design, Path(args.partition_odb))
    measure_flavours(level, limit)
    measure_layers(level, target["top_layer"])
    lines = report(level, path)
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if level.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--partition-odb", default=str(ROOT / "build" / "rld_channel" / "6_final.odb"),
                        help="the partition's final database, for the top's utilization")
    parser.add_argument("--top-layer", help="highest routing layer allowed to signal wires, in place of the level's")
    parser.add_argument("--slvt-limit", type=float, help="largest SLVT share, in place of slvt_limit")
    parser.add_argument("--utilization-margin", type=float, default=0.02,
                        help="largest distance of the utilization from the plan's figure")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    # the database is read through OpenROAD's own Python
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                               str(Path(__file__).resolve()), *sys.argv[1:]])
    sys.exit(run(args))


if __name__ == "__main__":
    main()
