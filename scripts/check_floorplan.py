#!/usr/bin/env python3
"""Hold a placed database to the floorplan and scan targets of its level."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHANNEL_PINS = {
    "north": r"core_clk|core_rst_n|evict[01]_(valid|addr|data|credit)|ctl_(flush|flushed|wake)|scan_(en|mode|in|out)",
    "south": r"ev_(clk|rst_n|data|valid|credit)",
    "west": r"ring_(clk|rst_n)|ring_in_(valid|data)",
    "east": r"ring_out_(valid|data)",
}

TOP_PINS = {
    "north": r"core_clk|core_rst_n|scan_(clk|en|mode|in|out)",
    "south": r"ev_(clk|rst_n|data|valid|credit)[0-3]",
    "west": r"ring_(clk|rst_n)|ring_(in|out)_(valid|data)",
    "east": r"res_(valid|ready|data|frame|line)",
}

LEVELS = {
    "rld_channel": {
        "odb": "build/rld_channel/4_place.odb",
        "settings": "flow/rld_channel/settings.tcl",
        "pins": CHANNEL_PINS,
        "middle": ["core_clk"],
        "pin_layers": {"M4", "M5"},
        "supply_pin_layers": {"M6"},
        "top_supply_layer": "M6",
        "chains": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)],
        "chain_length": 1750,
        "macros": {},
    },
    "llanidloes_rld": {
        "odb": "build/llanidloes_rld/4_place.odb",
        "settings": None,
        "utilization": 0.52,
        "aspect": 2.0,
        "pins": TOP_PINS,
        "middle": ["core_clk"],
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "supply_pin_layers": {"M9"},
        "top_supply_layer": "M9",
        "chains": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(16, 24)],
        "chain_length": 1750,
        "macros": {"fakeram_256x128": 16, "rld_channel": 4},
        "channel_max": 12.0,
        "partition_odb": "build/rld_channel/4_place.odb",
    },
}

TOLERANCE = {"utilization": 0.02, "aspect": 0.02, "chain_balance": 0.02}
FIRST_STAGE = re.compile(r"(^|/)(stage1_q|align1_q)([^a-z0-9_]|$)")


def settings(path):
    values = {}
    for line in (ROOT / path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-\w.]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Checker:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.notes = []

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def side_of(box, die, dbu):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0.5 * dbu else None


def check_outline(check, target):
    block = check.block
    die = block.getDieArea()
    core = block.getCoreArea()
    cell_area = 0
    outside = []
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        if master.getName() == "rld_channel":
            continue
        cell_area += master.getWidth() * master.getHeight()
        box = inst.getBBox()
        if not master.isBlock() and not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                                         and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            outside.append(inst.getName())
    if "partition_odb" in target:
        cell_area += partition_cell_area(check, target)
    utilization = cell_area / (core.dx() * core.dy())
    low = target["utilization"] - TOLERANCE["utilization"]
    high = target["utilization"] + TOLERANCE["utilization"]
    check.note(f"utilization {utilization:.3f} (target {target['utilization']:.2f})")
    if not low <= utilization <= high:
        check.fail(f"utilization {utilization:.3f} outside {low:.2f} to {high:.2f}")
    aspect = die.dx() / die.dy()
    check.note(f"die {check.um(die.dx()):.3f} x {check.um(die.dy()):.3f} um, width:height {aspect:.3f}")
    if abs(aspect - target["aspect"]) > TOLERANCE["aspect"] * target["aspect"]:
        check.fail(f"width:height {aspect:.3f}, target {target['aspect']:.3f}")
    if outside:
        check.fail(f"{len(outside)} cells outside the core, the first {outside[0]}")
    if unplaced:
        check.fail(f"{len(unplaced)} cells not placed, the first {unplaced[0]}")


def partition_cell_area(check, target):
    import odb
    path = ROOT / target["partition_odb"]
    if not path.is_file():
        check.fail(f"no partition database {path} for the cell area inside the partitions")
        return 0
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    inner = db.getChip().getBlock()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inner.getInsts())
    scale = (check.dbu / inner.getDbUnitsPerMicron()) ** 2
    count = sum(1 for inst in check.block.getInsts() if inst.getMaster().getName() == "rld_channel")
    return area * scale * count


def check_pins(check, target):
    block = check.block
    die = block.getDieArea()
    sides = {side: re.compile(rf"^({pattern})(\[\d+\])?$") for side, pattern in target["pins"].items()}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if not boxes:
            check.fail(f"pin {name} is not placed")
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        allowed = target["supply_pin_layers"] if supply else target["pin_layers"]
        if not layers <= allowed:
            check.fail(f"pin {name} on {', '.join(sorted(layers - allowed))}, allowed {', '.join(sorted(allowed))}")
        if supply:
            continue
        wanted = [side for side, pattern in sides.items() if pattern.match(name)]
        if len(wanted) != 1:
            check.fail(f"pin {name} has no side in the plan")
            continue
        found = side_of(boxes[0], die, check.dbu)
        if found != wanted[0]:
            check.fail(f"pin {name} on the {found or 'inside'} side, planned {wanted[0]}")
        if name in target["middle"]:
            box = boxes[0]
            centre = (box.xMin() + box.xMax()) / 2
            if abs(centre - (die.xMin() + die.xMax()) / 2) > 0.1 * die.dx():
                check.fail(f"pin {name} at x {check.um(centre):.2f} um, not in the middle of its edge")


def check_supply_layers(check, target):
    order = [f"M{index}" for index in range(1, 10)]
    highest = {}
    for net in check.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in order:
                    highest[net.getName()] = max(highest.get(net.getName(), "M1"), layer, key=order.index)
    for net in ("VDD", "VSS"):
        if highest.get(net) != target["top_supply_layer"]:
            check.fail(f"{net} grid ends on {highest.get(net, 'no layer')}, planned {target['top_supply_layer']}")


def check_macros(check, target):
    block = check.block
    counts = {}
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    for master, count in target["macros"].items():
        if counts.get(master, 0) != count:
            check.fail(f"{counts.get(master, 0)} instances of {master}, planned {count}")
    if not target["macros"]:
        if macros:
            check.fail(f"{len(macros)} macros in a level planned without any")
        return

    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "rld_channel"), key=lambda inst: inst.getBBox().xMin())
    for inst in partitions:
        if inst.getOrient() != "R0":
            check.fail(f"partition {inst.getName()} at {inst.getOrient()}, planned R0")
    for left, right in zip(partitions, partitions[1:]):
        gap = check.um(right.getBBox().xMin() - left.getBBox().xMax())
        if not 0 < gap <= target["channel_max"]:
            check.fail(f"channel of {gap:.2f} um between {left.getName()} and {right.getName()}")
    for quadrant, inst in enumerate(partitions):
        if not inst.getName().endswith(f"u_channel{quadrant}"):
            check.fail(f"{inst.getName()} stands in quadrant {quadrant} from the west")

    srams = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    banks = {}
    for inst in srams:
        match = re.search(r"u_bank(\d+)/u_sram([01])/u_macro$", inst.getName())
        if not match:
            check.fail(f"SRAM {inst.getName()} belongs to no bank")
            continue
        banks.setdefault(int(match.group(1)), {})[int(match.group(2))] = inst
        if inst.getOrient() not in ("R0", "MY"):
            check.fail(f"SRAM {inst.getName()} at {inst.getOrient()}, planned R0 or MY")
    for bank, pair in sorted(banks.items()):
        if len(pair) != 2:
            continue
        west, east = sorted(pair.values(), key=lambda inst: inst.getBBox().xMin())
        # the pins are on the west edge at R0, so the pair faces its channel as MY then R0
        if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
            check.fail(f"bank {bank}: {west.getOrient()} west of {east.getOrient()}, planned MY west of R0")
        gap = check.um(east.getBBox().xMin() - west.getBBox().xMax())
        if not 0 < gap <= target["channel_max"]:
            check.fail(f"bank {bank}: channel of {gap:.2f} um between its SRAMs")
        quadrant = bank // 2
        if quadrant < len(partitions):
            span = partitions[quadrant].getBBox()
            centre = (west.getBBox().xMax() + east.getBBox().xMin()) / 2
            # the band is wider than the partition row, so the outer pairs reach past it
            reach = span.xMax() - span.xMin()
            if not span.xMin() - reach <= centre <= span.xMax() + reach:
                check.fail(f"bank {bank} stands away from its partition u_channel{quadrant}")

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            other = macro.getBBox()
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
                check.fail(f"cell {inst.getName()} overlaps macro {macro.getName()}")
                break


def clock_root(iterm, cache):
    """The port or clock mux that a clock pin's net comes from, through buffers and gates."""
    net = iterm.getNet()
    visited = []
    root = None
    while net is not None and len(visited) < 64:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        visited.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        if "clk_mux/" in inst.getName():
            root = inst.getName().rsplit("/", 1)[0]
            break
        inputs = [item for item in inst.getITerms() if item.isInputSignal() and item.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    for name in visited:
        cache[name] = root
    return root


def chain_sinks(net, end):
    """Scan inputs, lockup latches and the scan output that a net reaches through buffers."""
    sinks = []
    pending = [net]
    while pending:
        net = pending.pop()
        if end in net.getBTerms():
            sinks.append(("end", None))
        for item in net.getITerms():
            if not item.isInputSignal():
                continue
            inst = item.getInst()
            pin = item.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI":
                sinks.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                sinks.append(("latch", inst))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return sinks


def check_chains(check, target):
    block = check.block
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
    seen = set()
    cache = {}
    lengths = []
    longest = target["chain_length"]
    for scan_in, scan_out in target["chains"]:
        start = block.findBTerm(scan_in)
        end = block.findBTerm(scan_out)
        if start is None or end is None:
            check.fail(f"no port {scan_in} or {scan_out}")
            continue
        net = start.getNet()
        flops = []
        domain = None
        latched = None
        last = None
        reached = False
        while net is not None and len(flops) <= 2 * longest:
            sinks = chain_sinks(net, end)
            if len(sinks) != 1:
                check.fail(f"chain {scan_in}: net {net.getName()} reaches {len(sinks)} chain elements")
                break
            kind, inst = sinks[0]
            if kind == "end":
                reached = True
                break
            if kind == "latch":
                latched = clock_root(inst.findITerm("CLK"), cache)
                if latched != domain:
                    check.fail(f"chain {scan_in}: lockup {inst.getName()} on {latched}, the flop before it on {domain}")
                net = inst.findITerm("Q").getNet()
                continue
            root = clock_root(inst.findITerm("CLK"), cache)
            if domain is not None and root != domain and latched is None:
                check.fail(f"chain {scan_in}: {inst.getName()} changes clock from {domain} to {root} without a lockup latch")
            if last is not None and FIRST_STAGE.search(last):
                partner = FIRST_STAGE.sub(lambda match: match.group(1) + match.group(2).replace("1", "2") + match.group(3), last)
                if partner != inst.getName():
                    check.fail(f"chain {scan_in}: first stage {last} is followed by {inst.getName()}, not its second stage")
            if inst.getName() in seen:
                check.fail(f"{inst.getName()} stands on two chains")
                break
            seen.add(inst.getName())
            flops.append(inst.getName())
            last = inst.getName()
            domain = root
            latched = None
            net = inst.findITerm("QN").getNet()
        if not reached:
            check.fail(f"chain {scan_in} does not reach {scan_out}")
            continue
        if last and FIRST_STAGE.search(last):
            check.fail(f"chain {scan_in} ends on the first stage {last}")
        lengths.append(len(flops))
        if len(flops) > longest:
            check.fail(f"chain {scan_in}: {len(flops)} flops, more than {longest}")
    check.note(f"chains of {', '.join(str(length) for length in lengths)} flops")
    if lengths and max(lengths) - min(lengths) > 1 + TOLERANCE["chain_balance"] * max(lengths):
        check.fail(f"chains from {min(lengths)} to {max(lengths)} flops, not balanced")
    missed = scan_flops - seen
    if missed:
        check.fail(f"{len(missed)} scan flops on no chain, the first {sorted(missed)[0]}")
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFF") and not master.startswith("DFFASRHQN"):
            check.fail(f"flop {inst.getName()} ({master}) was not swapped for scan")
        if master.startswith("DFFASRHQN") and "reset_sync" not in inst.getName():
            check.fail(f"asynchronous flop {inst.getName()} outside a reset synchronizer")


def run(args):
    import odb

    target = dict(LEVELS[args.level])
    if target["settings"]:
        values = settings(target["settings"])
        target["utilization"] = float(values["target_utilization"])
        target["aspect"] = 1 / float(values["aspect_height"])
    path = Path(args.odb or ROOT / target["odb"])
    if not path.is_file():
        print(f"check_floorplan: no database {path}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    if block.getName() != args.level:
        print(f"check_floorplan: {path} holds {block.getName()}, not {args.level}")
        return 1
    check = Checker(block)
    check_outline(check, target)
    check_pins(check, target)
    check_supply_layers(check, target)
    check_macros(check, target)
    check_chains(check, target)

    print(f"{args.level}: {path}")
    for note in check.notes:
        print(f"  {note}")
    for failure in check.failures:
        print(f"  FAIL {failure}")
    print(f"{len(check.failures)} failed" if check.failures else "floorplan and scan targets met")
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default="rld_channel")
    parser.add_argument("--odb", help="database to check, in place of the level's placed one")
    args = parser.parse_args()
    # the database is read through OpenROAD's own Python
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]])
    sys.exit(run(args))


if __name__ == "__main__":
    main()
