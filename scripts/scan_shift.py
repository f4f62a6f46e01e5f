#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed or routed netlist and check it at scan_out."""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ports that carry scan_clk in shift, so the testbench drives them with it: the
# partition takes it on its core_clk pin alone and muxes it onto its ev and
# ring trees, while its ev_clk and ring_clk pins are held at 0
SHIFT_CLOCKS = {
    "rld_channel": {"core_clk"},
    "llanidloes_rld": {"scan_clk"},
}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIMING_GATES = re.compile(r"// Additional timing gates.*?(?=\bspecify\b|\bendmodule\b)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.sources = {}
        self.sinks = {}
        self.drivers = {}


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def cell_base(master):
    return master.split("_ASAP7_75t_")[0]


def expand(tokens, module):
    """Bits of a connection, most significant first, as (net, index) pairs."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                bits += [("const", digit) for digit in digits.rjust(int(width), "0")[-int(width):]]
            else:
                bits += [("const", "?")] * int(width)
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 1:close]
            position = close + 1
            if ":" in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                bits += [(name, index) for index in range(high, low + step, step)]
            else:
                bits.append((name, int(select[0])))
        elif name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits += [(name, index) for index in range(high, low + step, step)]
        else:
            bits.append((name, None))
    return bits


def parse_netlist(path):
    text = "\n".join(line for line in path.read_text().splitlines() if not line.lstrip().startswith("`"))
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]

    # statements
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
        else:
            current.append(token)

    modules = {}
    module = None
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            module.ports = [token for token in statement[3:-1] if token != ","]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif keyword in DECLARATIONS:
            names = statement[1:]
            if names and names[0] == "[":
                close = names.index("]")
                module.ranges.update({name: (int(names[1]), int(names[3])) for name in names[close + 1:] if name != ","})
                names = names[close + 1:]
            if keyword in ("input", "output", "inout"):
                module.directions.update({name: keyword for name in names if name != ","})
        elif keyword == "assign":
            equals = statement.index("=")
            for target, source in zip(expand(statement[1:equals], module), expand(statement[equals + 1:], module)):
                module.aliases.setdefault(source, []).append(target)
        else:
            master = statement[0]
            position = 1
            if statement[position] == "#":
                depth = 0
                for position in range(position + 1, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = statement[position]
            pins = {}
            body = statement[position + 2:-1]
            index = 0
            while index < len(body):
                if body[index] != ".":
                    raise ValueError(f"{path}: {name} has a connection by position")
                depth = 0
                for close in range(index + 2, len(body)):
                    depth += {"(": 1, ")": -1}.get(body[close], 0)
                    if depth == 0:
                        break
                pins[body[index + 1]] = expand(body[index + 3:close], module)
                index = close + 2
            module.instances.append(Instance(master, name, pins))
    return modules


def pin_bits(instance, pin, modules):
    """Bit number of each net on a pin of a block instance."""
    nets = instance.pins.get(pin, [])
    high, low = modules[instance.master].ranges.get(pin, (0, 0))
    step = -1 if high >= low else 1
    return dict(zip(range(high, low + step, step), nets))


def follow(module, net, modules):
    """Scan stops reached from a net through buffers and inverters, with the parity of the path."""
    stops = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net[0] == "scan_out" and module.directions.get("scan_out") == "output":
            stops.append(("port", None, net[1], parity))
        for alias in module.aliases.get(net, []):
            pending.append((alias, parity))
        for instance, pin, position in module.sinks.get(net, []):
            base = cell_base(instance.master)
            if instance.master in modules:
                if pin == "scan_in":
                    bits = pin_bits(instance, pin, modules)
                    bit = [number for number, bit_net in bits.items() if bit_net == net][0]
                    stops.append(("block", instance, bit, parity))
            elif pin == "SI":
                stops.append(("flop", instance, None, parity))
            elif pin == "D" and LATCH.match(base):
                stops.append(("latch", instance, None, parity))
            elif pin == "A" and BUFFER.match(base):
                pending += [(output, parity) for output in instance.pins.get("Y", [])]
            elif pin == "A" and INVERTER.match(base):
                pending += [(output, parity ^ 1) for output in instance.pins.get("Y", [])]
    return stops


def clock_domain(module, instance, modules):
    """Start of the net on a clock pin, through buffers, inverters and open clock gates, and the parity of the path."""
    net = (instance.pins.get("CLK") or [("const", "?")])[0]
    parity = 0
    visited = set()
    while net not in visited:
        visited.add(net)
        if module.directions.get(net[0]) == "input":
            return net_name(net), parity
        if net in module.sources:
            net = module.sources[net][0]
            continue
        if net not in module.drivers:
            return f"undriven {net_name(net)}", parity
        driver, pin, _ = module.drivers[net]
        base = cell_base(driver.master)
        if driver.master in modules:
            return f"{plain_name(driver.name)} {pin}", parity
        if BUFFER.match(base):
            net = driver.pins["A"][0]
        elif INVERTER.match(base):
            net = driver.pins["A"][0]
            parity ^= 1
        elif CLOCK_GATE.match(base):
            net = driver.pins["CLK"][0]
        else:
            return plain_name(driver.name), parity
    return f"loop at {net_name(net)}", parity


def domain_name(domain):
    return domain[0] + (" inverted" if domain[1] else "")


def trace(module_name, bit, modules, traces):
    """Follow one chain from scan_in[bit] to a scan_out port of its module."""
    key = (module_name, bit)
    if key in traces:
        return traces[key]
    module = modules[module_name]
    net = ("scan_in", bit)
    chain = {"flops": 0, "latches": 0, "inversions": 0, "members": [], "own": [], "end": None, "error": None,
             "domains": set(), "hazards": []}
    seen = set()
    # launching domain of the last flop, and of a lockup latch after it
    launch = None
    lockup = None
    try:
        if module.directions.get("scan_in") != "input":
            raise TraceError(f"{module_name} has no scan_in port")
        while True:
            stops = follow(module, net, modules)
            if not stops:
                raise TraceError(f"broken after {chain['flops']} flops at net {net_name(net)}")
            if len(stops) > 1:
                names = ", ".join(stop[1].name if stop[1] else f"scan_out[{stop[2]}]" for stop in stops)
                raise TraceError(f"forks after {chain['flops']} flops at net {net_name(net)} into {names}")
            kind, instance, stop_bit, parity = stops[0]
            chain["inversions"] += parity
            if kind == "port":
                chain["end"] = stop_bit
                break
            if instance.name in seen:
                raise TraceError(f"loops back to {instance.name}")
            seen.add(instance.name)
            if kind == "block":
                inner = trace(instance.master, stop_bit, modules, traces)
                if inner["error"]:
                    raise TraceError(f"{instance.name} scan_in[{stop_bit}]: {inner['error']}")
                for count in ("flops", "latches", "inversions"):
                    chain[count] += inner[count]
                chain["members"] += [f"{instance.name}/{member}" for member in inner["members"]]
                prefix = plain_name(instance.name)
                chain["domains"] |= {(f"{prefix}/{name}", parity) for name, parity in inner["domains"]}
                chain["hazards"] += [f"{prefix}: {hazard}" for hazard in inner["hazards"]]
                net = pin_bits(instance, "scan_out", modules).get(inner["end"])
                launch = None
                lockup = None
            elif kind == "flop":
                domain = clock_domain(module, instance, modules)
                chain["domains"].add(domain)
                if launch is not None and domain != launch and lockup is None:
                    chain["hazards"].append(f"{plain_name(instance.name)} on {domain_name(domain)} follows "
                                            f"{domain_name(launch)} with no lockup latch")
                if launch is not None and lockup is not None and lockup != launch:
                    chain["hazards"].append(f"lockup before {plain_name(instance.name)} is on {domain_name(lockup)}, "
                                            f"not on the launching {domain_name(launch)}")
                launch = domain
                lockup = None
                chain["flops"] += 1
                chain["members"].append(instance.name)
                chain["own"].append(instance.name)
                if "QN" in instance.pins:
                    chain["inversions"] += 1
                    net = (instance.pins["QN"] or [None])[0]
                else:
                    net = (instance.pins.get("Q") or [None])[0]
            else:
                lockup = clock_domain(module, instance, modules)
                chain["latches"] += 1
                chain["members"].append(instance.name)
                chain["own"].append(instance.name)
                net = (instance.pins.get("Q") or [None])[0]
            if net is None:
                raise TraceError(f"{instance.name} leaves the chain open")
    except TraceError as error:
        chain["error"] = str(error)
    traces[key] = chain
    return chain


def find_delay(column, pattern):
    """Smallest delay at which a scan_out column repeats a pattern, plain or inverted."""
    cycles = len(column)
    inverse = pattern.translate(str.maketrans("01", "10"))
    for delay in range(cycles - 64):
        if column[delay:] == pattern[:cycles - delay]:
            return delay, False
        if column[delay:] == inverse[:cycles - delay]:
            return delay, True
    return None


def read_models(paths):
    """Pins and outputs of every module in some simulation model files."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            outputs = set()
            for declaration in re.findall(r"\boutput\b([^;\n)]*)", header + ";" + body):
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", declaration))
                outputs.update(word for word in words if word not in ("reg", "wire", "logic", "signed"))
            pins = [] if re.search(r"\b(input|output)\b", header) else [pin.strip() for pin in header.split(",") if pin.strip()]
            models[name] = (pins, outputs)
    return models


def model_name(master):
    return f"{cell_base(master)}_ASAP7_75t_R" if "_ASAP7_75t_" in master else master


def port_nets(block, pin):
    """Nets of a block's port, in the order of an instance's connection to it."""
    if pin not in block.ranges:
        return [(pin, None)]
    high, low = block.ranges[pin]
    step = -1 if high >= low else 1
    return [(pin, index) for index in range(high, low + step, step)]


def scan_cone(module_name, outputs, modules, models, cones):
    """Instances in the fan-in of some outputs of a module, with the inputs and the block outputs they need."""
    key = (module_name, outputs)
    if key in cones:
        return cones[key]
    module = modules[module_name]
    kept = set()
    blocks = {}
    visited = set()
    pending = list(outputs)
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        pending += module.sources.get(net, [])
        if net not in module.drivers:
            continue
        instance, pin, position = module.drivers[net]
        if instance.master in modules:
            kept.add(instance.name)
            inner = port_nets(modules[instance.master], pin)[position]
            wanted = blocks.setdefault(instance.name, set())
            if inner in wanted:
                continue
            wanted.add(inner)
            for inner_input in scan_cone(instance.master, frozenset([inner]), modules, models, cones)[1]:
                index = port_nets(modules[instance.master], inner_input[0]).index(inner_input)
                connected = instance.pins.get(inner_input[0], [])
                if index < len(connected):
                    pending.append(connected[index])
        elif instance.name not in kept:
            kept.add(instance.name)
            base = cell_base(instance.master)
            outputs_of_cell = models[model_name(instance.master)][1]
            for cell_pin, nets in instance.pins.items():
                if cell_pin in outputs_of_cell:
                    continue
                if cell_pin == "D" and "SI" in instance.pins:
                    continue
                if cell_pin == "ENA" and CLOCK_GATE.match(base):
                    continue
                pending += nets
    inputs = {net for net in visited if module.directions.get(net[0]) == "input"}
    cones[key] = (kept, inputs, {name: frozenset(bits) for name, bits in blocks.items()})
    return cones[key]


def emit(module_name, outputs, modules, models, cones, variants, lines, level):
    """Write the cone of some outputs of a module, and of its blocks, as simulation modules; returns its name."""
    key = (module_name, outputs)
    if key in variants:
        return variants[key][0]
    kept, _, blocks = scan_cone(module_name, outputs, modules, models, cones)
    count = sum(1 for other in variants if other[0] == module_name)
    name = module_name if module_name == level else f"{module_name}_cone{count}"
    module = modules[module_name]
    instances = [instance for instance in module.instances if instance.name in kept]
    variants[key] = (name, len(instances), len(module.instances))
    masters = {}
    for instance in instances:
        if instance.master in modules:
            masters[instance.name] = emit(instance.master, blocks[instance.name], modules, models, cones, variants,
                                          lines, level)
    lines += write_module(module, instances, name, masters)
    return name


def render(net):
    name, index = net
    if name == "const":
        return f"1'b{index if index in '01xz' else 'x'}"
    text = f"{name} " if name.startswith("\\") else name
    return text if index is None else f"{text}[{index}]"


def connection(nets):
    if len(nets) == 1:
        return render(nets[0])
    return "{" + ", ".join(map(render, nets)) + "}" if nets else ""


def write_module(module, instances, name, masters):
    """A module's ports, nets, assignments and the given instances, on the simulation cells."""
    lines = [f"module {name} ({', '.join(render((port, None)) for port in module.ports)});"]
    for port in module.ports:
        width = "[{}:{}] ".format(*module.ranges[port]) if port in module.ranges else ""
        lines.append(f"  {module.directions.get(port, 'inout')} {width}{render((port, None))};")
    names = {net[0] for instance in instances for nets in instance.pins.values() for net in nets}
    names |= {net[0] for source, targets in module.aliases.items() for net in [source, *targets]}
    for name in sorted(names - set(module.ports) - {"const"}):
        width = "[{}:{}] ".format(*module.ranges[name]) if name in module.ranges else ""
        lines.append(f"  wire {width}{render((name, None))};")
    for source, targets in module.aliases.items():
        lines += [f"  assign {render(target)} = {render(source)};" for target in targets]
    for instance in instances:
        master = masters.get(instance.name, instance.master)
        if "_ASAP7_75t_" in master:
            base = cell_base(master)
            master = f"{base}_shift" if SEQUENTIAL.match(base) else f"{base}_ASAP7_75t_R"
        pins = ", ".join(f".{pin}({connection(nets)})" for pin, nets in instance.pins.items())
        lines.append(f"  {master} {render((instance.name, None))} ({pins});")
    lines.append("endmodule")
    return lines


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def plain_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def kit_models(kit, folder):
    """The kit's cell models without the gates that only feed their timing checks."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for source in sorted(path for path in kit.glob("*.v") if path.name != "dff.v"):
        text = source.read_text()
        for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
            gates = TIMING_GATES.search(body)
            if gates is None:
                continue
            driven = set(re.findall(r"\(\s*(\w+)\s*,", gates.group()))
            rest = body.replace(gates.group(), "")
            rest = re.sub(r"\bspecify\b.*?\bendspecify\b|\bwire\b[^;]*;", "", rest, flags=re.S)
            used = driven & set(re.findall(r"\w+", rest))
            if used:
                module_name = re.search(r"module\s+(\w+)", body)
                raise ValueError(f"{source}: {module_name.group(1) if module_name else 'a module'} uses "
                                 f"{', '.join(sorted(used))} outside its timing checks")
        target = folder / source.name
        target.write_text(TIMING_GATES.sub("", text))
        paths.append(target)
    return paths


def simulate(folder, sources, timeout):
    """Compile and run one group's testbench; returns a failure or None."""
    steps = [
        (["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", *map(str, sources)], "compile.log"),
        (["vvp", "-n", "scan_shift.vvp"], "simulate.log"),
    ]
    for command, log in steps:
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"{command[0]} ran past {timeout} s in {folder}"
        except FileNotFoundError:
            return f"{command[0]} not found"
        (folder / log).write_text(result.stdout + result.stderr)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
        if result.returncode or errors:
            shown = errors[:10] or (result.stdout + result.stderr).splitlines()[-10:]
            return "\n".join([f"{command[0]} exited with {result.returncode}, see {folder / log}", *shown])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SHIFT_CLOCKS))
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist first, then its blocks")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=PATH",
                        help="chain report of a module to compare with the netlist")
    parser.add_argument("--build", type=Path, help="work folder, build/scan_shift/<level> by default")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once, one group of chains each")
    parser.add_argument("--timeout", type=int, default=900, help="limit of each compile and simulation in seconds")
    args = parser.parse_args()
    start = time.time()
    build = (args.build or ROOT / "build" / "scan_shift" / args.level).resolve()
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    fakeram = ROOT / "tb" / "models" / "fakeram_256x128.v"
    args.netlists = [path.resolve() for path in args.netlists]
    failures = []

    # inputs
    missing = [path for path in [*args.netlists, fakeram, kit] if not path.exists()]
    reports = {}
    for item in args.report:
        module_name, _, path = item.partition("=")
        reports[module_name] = Path(path)
        if not Path(path).exists():
            missing.append(Path(path))
    if missing:
        for path in missing:
            print(f"FAIL missing {path}")
        sys.exit(1)

    # netlists
    # A block read for its ports only has no instances, so the full definition wins.
    modules = {}
    for path in args.netlists:
        try:
            parsed = parse_netlist(path)
        except (ValueError, IndexError) as error:
            print(f"FAIL cannot parse {path}: {error}")
            sys.exit(1)
        for name, module in parsed.items():
            if name not in modules or len(module.instances) > len(modules[name].instances):
                modules[name] = module
    if args.level not in modules:
        print(f"FAIL no module {args.level} in {', '.join(map(str, args.netlists))}")
        sys.exit(1)

    # cells
    kit_files = sorted(path for path in kit.glob("*.v") if path.name != "dff.v")
    models = read_models([*kit_files, fakeram])
    unknown = sorted({instance.master for module in modules.values() for instance in module.instances
                      if instance.master not in modules and model_name(instance.master) not in models})
    if unknown:
        print(f"FAIL no simulation model of {', '.join(unknown[:5])}")
        sys.exit(1)

    # connectivity
    for module in modules.values():
        for source, targets in module.aliases.items():
            for target in targets:
                module.sources.setdefault(target, []).append(source)
        for instance in module.instances:
            if instance.master in modules:
                outputs = {pin for pin in instance.pins if modules[instance.master].directions.get(pin) == "output"}
            else:
                outputs = models[model_name(instance.master)][1]
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    module.sinks.setdefault(net, []).append((instance, pin, position))
                    if pin in outputs:
                        module.drivers[net] = (instance, pin, position)

    # chains
    top = modules[args.level]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        print(f"FAIL {args.level} has no scan_in or scan_out bus")
        sys.exit(1)
    high, low = top.ranges["scan_in"]
    ports = list(range(min(high, low), max(high, low) + 1))
    traces = {}
    chains = [trace(args.level, port, modules, traces) for port in ports]

    # every scan flop of a traced module must be on one of its chains
    for name, module in modules.items():
        chained = {member for (traced, _), chain in traces.items() if traced == name for member in chain["own"]}
        loose = [instance.name for instance in module.instances
                 if "SI" in instance.pins and instance.master not in modules and instance.name not in chained]
        if loose and any(traced == name for traced, _ in traces):
            failures.append(f"{name}: {len(loose)} scan flops on no chain, first {loose[0]}")

    # chain reports against the netlist
    for module_name, path in reports.items():
        entries = {}
        for line in path.read_text().splitlines():
            match = re.match(r"chain \d+ scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+)", line)
            if match:
                entry = [int(value) for value in match.groups()] + [[]]
                entries[entry[0]] = entry
            elif line.startswith("  ") and entries:
                entries[list(entries)[-1]][4].append(plain_name(line.split()[0]))
        if not entries:
            failures.append(f"{path}: no chains")
        for port, (_, end, flops, lockups, members) in entries.items():
            traced = traces.get((module_name, port))
            if traced is None:
                traced = trace(module_name, port, modules, traces) if module_name in modules else None
            if traced is None or traced["error"]:
                failures.append(f"{path}: chain at scan_in[{port}] not traced in {module_name}")
                continue
            netlist_members = [plain_name(member) for member in traced["members"]]
            if (flops, lockups, end) != (traced["flops"], traced["latches"], traced["end"]):
                failures.append(f"{path}: scan_in[{port}] reported {flops} flops, {lockups} lockups to scan_out[{end}], "
                                f"netlist has {traced['flops']}, {traced['latches']} to scan_out[{traced['end']}]")
            elif members != netlist_members:
                index = next(i for i, pair in enumerate(zip(members, netlist_members)) if pair[0] != pair[1])
                failures.append(f"{path}: scan_in[{port}] order differs at element {index}: "
                                f"report {members[index]}, netlist {netlist_members[index]}")

    # pattern, a walking one and then pseudo-random bits, different on every chain
    longest = max((chain["flops"] for chain in chains if not chain["error"]), default=0)
    cycles = longest + 256
    patterns = []
    for port in ports:
        generator = random.Random(port + 1)
        pattern = [0] * 16 + [1] + [0] * 16
        pattern += [generator.getrandbits(1) for _ in range(cycles - len(pattern))]
        patterns.append("".join(map(str, pattern)))

    # groups of chains, each simulated on its own
    # The longest chains are dealt out first, each to the group with the
    # fewest flops so far, so the groups take about the same time.
    groups = [[] for _ in range(max(1, min(args.jobs, len(ports))))]
    for index in sorted(range(len(ports)), key=lambda index: -chains[index]["flops"]):
        group = min(groups, key=lambda group: sum(chains[other]["flops"] for other in group))
        group.append(index)

    # simulation netlists
    # Only the fan-in of a group's scan_out bits is simulated, and it stops at
    # the D pin of a scan flop and at the enable of a clock gate, which shift
    # ignores. A flop whose SE or a gate whose test enable is not held in shift
    # therefore sees an undriven pin and shows X at scan_out.
    build.mkdir(parents=True, exist_ok=True)
    # The sequential models lose the gates that feed only their timing checks,
    # which halves the run time, and a model in which such a gate reaches the
    # function is refused.
    try:
        cell_files = kit_models(kit, build / "cells")
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    cones = {}
    sequential = set()
    simulated = []
    for number, group in enumerate(groups):
        outputs = frozenset(("scan_out", ports[index]) for index in group)
        variants = {}
        lines = ["`timescale 1ns/10ps"]
        emit(args.level, outputs, modules, models, cones, variants, lines, args.level)
        for (module_name, part), _ in variants.items():
            kept = scan_cone(module_name, part, modules, models, cones)[0]
            sequential.update(cell_base(instance.master) for instance in modules[module_name].instances
                              if instance.name in kept and "_ASAP7_75t_" in instance.master
                              and SEQUENTIAL.match(cell_base(instance.master)))
        folder = build / f"group{number}"
        folder.mkdir(exist_ok=True)
        (folder / "netlist.v").write_text("\n".join(lines) + "\n")
        cells = ", ".join(f"{name} {count} of {total}" for name, count, total in variants.values())
        simulated.append(f"group {number}: scan_in {','.join(str(ports[index]) for index in group)}; {cells}")

    # Flops and latches are wrapped with a 20 ps output delay, because the
    # gated and muxed clocks arrive some delta cycles later than the plain
    # ones and would otherwise capture the new data in a zero-delay run.
    wrappers = ["`timescale 1ns/10ps"]
    for base in sorted(sequential):
        pins, outputs = models[f"{base}_ASAP7_75t_R"]
        inputs = [pin for pin in pins if pin not in outputs]
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        wrappers.append(f"module {base}_shift ({', '.join(pins)});")
        wrappers.append(f"  output {', '.join(sorted(outputs))};")
        wrappers.append(f"  input {', '.join(inputs)};")
        wrappers.append(f"  wire {', '.join(pin + '_cell' for pin in sorted(outputs))};")
        wrappers.append(f"  {base}_ASAP7_75t_R model ({connections});")
        wrappers += [f"  assign #0.02 {pin} = {pin}_cell;" for pin in sorted(outputs)]
        wrappers.append("endmodule")
    (build / "shift_cells.v").write_text("\n".join(wrappers) + "\n")

    # testbench
    width = len(ports)
    rows = ["".join(patterns[index][cycle] for index in reversed(range(width))) for cycle in range(cycles)]
    connections = []
    for port in top.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif port in SHIFT_CLOCKS[args.level]:
            connections.append(f".{port}(clock)")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    testbench = f"""`timescale 1ns/10ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer observed;

  {args.level} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // drive on the falling edge, sample just before the rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(observed, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
"""
    for number in range(len(groups)):
        folder = build / f"group{number}"
        (folder / "pattern.mem").write_text("\n".join(rows) + "\n")
        (folder / "scan_shift_tb.sv").write_text(testbench)
        (folder / "observed.txt").unlink(missing_ok=True)

    # simulation, one process a group
    sources_list = [*cell_files, build / "shift_cells.v", fakeram]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as pool:
        results = list(pool.map(lambda number: simulate(
            build / f"group{number}",
            [*sources_list, build / f"group{number}" / "netlist.v", build / f"group{number}" / "scan_shift_tb.sv"],
            args.timeout), range(len(groups))))
    problems = [result for result in results if result]
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    columns = {}
    for number, group in enumerate(groups):
        observed_file = build / f"group{number}" / "observed.txt"
        lines = observed_file.read_text().split() if observed_file.exists() else []
        if len(lines) != cycles or any(len(line) != width for line in lines):
            print(f"FAIL {observed_file} has {len(lines)} of {cycles} cycles")
            sys.exit(1)
        for index in group:
            columns[index] = "".join(line[width - 1 - index] for line in lines)

    # delay and polarity at every scan_out
    runs = f"{len(groups)} simulation{'s' if len(groups) > 1 else ''}"
    print(f"{args.level}: {width} chains, {cycles} shift cycles in {runs}")
    for line in simulated:
        print(f"  {line}")
    print(f"{'scan_in':>7}  {'scan_out':>8}  {'flops':>6}  {'lockups':>7}  {'clocks':>6}  {'inverted':>8}  "
          f"{'observed':>16}  result")
    passed = 0
    for index, port in enumerate(ports):
        chain = chains[index]
        column = columns[index]
        found = find_delay(column, patterns[index])
        observed = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        notes = []
        if chain["error"]:
            notes.append(chain["error"])
        elif chain["end"] != port:
            notes.append(f"ends at scan_out[{chain['end']}]")
        elif found != (chain["flops"], chain["inversions"] % 2 == 1):
            notes.append(f"expected {chain['flops']}{' inverted' if chain['inversions'] % 2 else ''}")
        notes += chain["hazards"][:3]
        if len(chain["hazards"]) > 3:
            notes.append(f"{len(chain['hazards']) - 3} more clock hazards")
        settled = 0 if chain["error"] else chain["flops"]
        unknown = column.count("x", settled) + column.count("z", settled)
        if found is None and unknown:
            notes.append(f"x in {unknown} cycles after cycle {settled}")
        if found is None:
            for other, pattern in enumerate(patterns):
                if other != index and (elsewhere := find_delay(column, pattern)):
                    notes.append(f"carries scan_in[{ports[other]}] after {elsewhere[0]}")
        result = "FAIL" if notes else "PASS"
        passed += not notes
        known = not chain["error"]
        end = chain["end"] if known else "-"
        flops = chain["flops"] if known else "-"
        latches = chain["latches"] if known else "-"
        clocks = len(chain["domains"]) if known else "-"
        inverted = ("yes" if chain["inversions"] % 2 else "no") if known else "-"
        print(f"{port:>7}  {end:>8}  {flops:>6}  {latches:>7}  {clocks:>6}  {inverted:>8}  {observed:>16}  "
              f"{result}  {'; '.join(notes)}".rstrip())

    # clock roots seen on the chains
    domains = sorted({domain for chain in chains for domain in chain["domains"]})
    if domains:
        print("clock roots: " + ", ".join(map(domain_name, domains)))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} of {width} chains pass, {time.time() - start:.0f} s")
    sys.exit(0 if passed == width and not failures else 1)


if __name__ == "__main__":
    main()
