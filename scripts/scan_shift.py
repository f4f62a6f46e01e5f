#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed netlist and check it at scan_out."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# clocks that scan_clk replaces outside the level, so the testbench drives them with it
SHIFT_CLOCKS = {
    "rld_channel": {"scan_clk", "core_clk", "ring_clk"},
    "llanidloes_rld": {"scan_clk"},
}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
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
        self.sinks = {}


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


def trace(module_name, bit, modules, traces):
    """Follow one chain from scan_in[bit] to a scan_out port of its module."""
    key = (module_name, bit)
    if key in traces:
        return traces[key]
    module = modules[module_name]
    net = ("scan_in", bit)
    chain = {"flops": 0, "latches": 0, "inversions": 0, "members": [], "own": [], "end": None, "error": None}
    seen = set()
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
                net = pin_bits(instance, "scan_out", modules).get(inner["end"])
            elif kind == "flop":
                chain["flops"] += 1
                chain["members"].append(instance.name)
                chain["own"].append(instance.name)
                if "QN" in instance.pins:
                    chain["inversions"] += 1
                    net = (instance.pins["QN"] or [None])[0]
                else:
                    net = (instance.pins.get("Q") or [None])[0]
            else:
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


def scan_cone(module_name, modules, models, cones):
    """Instances in the fan-in of the scan, clock and test pins, and the input ports they need."""
    if module_name in cones:
        return cones[module_name]
    module = modules[module_name]
    drivers = {}
    for instance in module.instances:
        if instance.master in modules:
            outputs = {pin for pin in instance.pins if modules[instance.master].directions.get(pin) == "output"}
        else:
            outputs = models[model_name(instance.master)][1]
        for pin in outputs:
            for net in instance.pins.get(pin, []):
                drivers[net] = instance
    sources = {}
    for source, targets in module.aliases.items():
        for target in targets:
            sources.setdefault(target, []).append(source)

    kept = set()
    visited = set()
    queue = [instance for instance in module.instances if instance.master in modules or "SI" in instance.pins
             or re.match(r"^(DLL|DHL|ICG)", cell_base(instance.master))]
    pending = expand(["scan_out"], module) if "scan_out" in module.directions else []
    while queue or pending:
        while queue:
            instance = queue.pop()
            if instance.name in kept:
                continue
            kept.add(instance.name)
            if instance.master in modules:
                pins = scan_cone(instance.master, modules, models, cones)[1]
            else:
                outputs = models[model_name(instance.master)][1]
                pins = [pin for pin in instance.pins if pin not in outputs and not (pin == "D" and "SI" in instance.pins)]
            for pin in pins:
                pending += instance.pins.get(pin, [])
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            pending += sources.get(net, [])
            if net in drivers:
                queue.append(drivers[net])
    needed = {net[0] for net in visited if module.directions.get(net[0]) == "input"}
    cones[module_name] = (kept, needed)
    return cones[module_name]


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


def write_module(module, instances):
    """A module's ports, nets, assignments and the given instances, on the simulation cells."""
    lines = [f"module {module.name} ({', '.join(render((port, None)) for port in module.ports)});"]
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
        master = instance.master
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SHIFT_CLOCKS))
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist first, then its blocks")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=PATH",
                        help="chain report of a module to compare with the netlist")
    parser.add_argument("--build", type=Path, help="work folder, build/scan_shift/<level> by default")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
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
    for module in modules.values():
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    module.sinks.setdefault(net, []).append((instance, pin, position))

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

    # simulation netlist
    # Only cells that can reach a scan, clock or test pin are simulated. This
    # changes nothing at scan_out, and a flop whose SE is not held in shift
    # captures its undriven D and shows X there.
    kit_files = sorted(path for path in kit.glob("*.v") if path.name != "dff.v")
    models = read_models([*kit_files, fakeram])
    unknown = sorted({instance.master for module in modules.values() for instance in module.instances
                      if instance.master not in modules and model_name(instance.master) not in models})
    if unknown:
        print(f"FAIL no simulation model of {', '.join(unknown[:5])}")
        sys.exit(1)
    cones = {}
    scan_cone(args.level, modules, models, cones)
    build.mkdir(parents=True, exist_ok=True)
    netlist = ["`timescale 1ns/10ps"]
    sequential = set()
    for name, (kept, _) in cones.items():
        module = modules[name]
        instances = [instance for instance in module.instances if instance.name in kept]
        sequential.update(cell_base(instance.master) for instance in instances
                          if "_ASAP7_75t_" in instance.master and SEQUENTIAL.match(cell_base(instance.master)))
        netlist += write_module(module, instances)
    (build / "netlist.v").write_text("\n".join(netlist) + "\n")
    simulated = ", ".join(f"{name} {len(kept)} of {len(modules[name].instances)}" for name, (kept, _) in cones.items())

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
    (build / "pattern.mem").write_text("\n".join(rows) + "\n")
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
    (build / "scan_shift_tb.sv").write_text(testbench)

    # simulation
    sources_list = [*kit_files, build / "shift_cells.v", fakeram, build / "netlist.v", build / "scan_shift_tb.sv"]
    observed_file = build / "observed.txt"
    observed_file.unlink(missing_ok=True)
    steps = [
        (["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", *map(str, sources_list)], "compile.log"),
        (["vvp", "-n", "scan_shift.vvp"], "simulate.log"),
    ]
    for command, log in steps:
        try:
            result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL {command[0]} ran past {args.timeout} s")
            sys.exit(1)
        except FileNotFoundError:
            print(f"FAIL {command[0]} not found")
            sys.exit(1)
        (build / log).write_text(result.stdout + result.stderr)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
        if result.returncode or errors:
            print(f"FAIL {command[0]} exited with {result.returncode}, see {build / log}")
            print("\n".join(errors[:10] or (result.stdout + result.stderr).splitlines()[-10:]))
            sys.exit(1)
    lines = observed_file.read_text().split() if observed_file.exists() else []
    if len(lines) != cycles or any(len(line) != width for line in lines):
        print(f"FAIL {observed_file} has {len(lines)} of {cycles} cycles")
        sys.exit(1)

    # delay and polarity at every scan_out
    print(f"{args.level}: {width} chains, {cycles} shift cycles, cells simulated {simulated}")
    print(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'inverted':>8}  {'observed':>16}  result")
    passed = 0
    for index, port in enumerate(ports):
        chain = chains[index]
        column = "".join(line[width - 1 - index] for line in lines)
        found = find_delay(column, patterns[index])
        observed = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        notes = []
        if chain["error"]:
            notes.append(chain["error"])
        elif chain["end"] != port:
            notes.append(f"ends at scan_out[{chain['end']}]")
        elif found != (chain["flops"], chain["inversions"] % 2 == 1):
            notes.append(f"expected {chain['flops']}{' inverted' if chain['inversions'] % 2 else ''}")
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
        flops = "-" if chain["error"] else chain["flops"]
        latches = "-" if chain["error"] else chain["latches"]
        inverted = "-" if chain["error"] else ("yes" if chain["inversions"] % 2 else "no")
        print(f"{port:>5}  {flops:>6}  {latches:>7}  {inverted:>8}  {observed:>16}  {result}  {'; '.join(notes)}".rstrip())

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} of {width} chains pass, {time.time() - start:.0f} s")
    sys.exit(0 if passed == width and not failures else 1)


if __name__ == "__main__":
    main()
