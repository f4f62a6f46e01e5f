#!/usr/bin/env python3
"""Time the top with its partitions flat, as Liberty views and alone, and judge the figures."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
VIEWS = ("flat", "hier", "alone")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
CLASSES = tuple(f"{group}_{check}" for group in ("top", "inside", "ports") for check in ("setup", "hold"))
COUNTS = ("unannotated", "partial", "unclocked", "crossings", "disabled", "instances", "references")
NUMBER = r"-?\d+(?:\.\d+)?"
SUMMARY = re.compile(
    r"^mode (?P<mode>\w+) corner (?P<corner>\w+) view (?P<view>\w+)"
    + "".join(rf" {name} (?P<{name}>{NUMBER})" for name in FIGURES)
    + "".join(rf" {name} (?P<{name}>{NUMBER}|none)" for name in CLASSES)
    + "".join(rf" {name} (?P<{name}>\d+)" for name in COUNTS) + "$"
)
REFERENCE = re.compile(rf"^(?P<clock>\S+) (?P<mean>{NUMBER}) (?P<early>{NUMBER}) (?P<late>{NUMBER}) (?P<pin>\S+)$")
PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)")
WORST_PATHS = 10


def required_inputs(args):
    files = [args.top_build / "6_final.v", args.top_build / "6_final.spef",
             args.channel_build / "6_final.v", args.channel_build / "6_final.spef"]
    files += [args.channel_build / "views" / f"rld_channel_{corner}.lib" for corner in args.corners]
    files += [args.channel_constraints / f"rld_channel.{mode}.sdc" for mode in args.modes]
    return [path for path in files if not path.is_file()]


def run_session(args, mode, corner, view):
    stem = f"{mode}_{corner}_{view}"
    summary = args.out / f"{stem}.summary"
    summary.unlink(missing_ok=True)
    references = args.out / f"{stem}_reference.txt"
    references.unlink(missing_ok=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, VIEW=view,
                       TOP_BUILD=str(args.top_build), CHANNEL_BUILD=str(args.channel_build),
                       CHANNEL_CONSTRAINTS=str(args.channel_constraints), REPORT_DIR=str(args.out))
    log = args.out / f"{stem}.log"
    command = [args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(SESSION)]
    print(f"flat_timing: {stem}", flush=True)
    with log.open("w") as handle:
        result = subprocess.run(command, env=environment, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise RuntimeError(f"{stem}: sta exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))
    if not summary.is_file():
        raise RuntimeError(f"{stem}: no summary {summary}")
    lines = summary.read_text().splitlines()
    match = SUMMARY.match(lines[0]) if len(lines) == 1 else None
    if not match or (match["mode"], match["corner"], match["view"]) != (mode, corner, view):
        raise RuntimeError(f"{stem}: summary not understood: {lines}")
    figures = {name: float(match[name]) for name in FIGURES}
    figures.update({name: None if match[name] == "none" else float(match[name]) for name in CLASSES})
    figures.update({name: int(match[name]) for name in COUNTS})
    if not references.is_file():
        raise RuntimeError(f"{stem}: no reference list {references}")
    figures["reference"] = {}
    for line in references.read_text().splitlines():
        found = REFERENCE.match(line)
        if not found or found["clock"] in figures["reference"]:
            raise RuntimeError(f"{stem}: reference line not understood: {line}")
        figures["reference"][found["clock"]] = (float(found["mean"]), float(found["early"]),
                                                float(found["late"]), found["pin"])
    if len(figures["reference"]) != figures["references"]:
        raise RuntimeError(f"{stem}: {figures['references']} references in the summary, "
                           f"{len(figures['reference'])} in {references}")
    return figures


def worst_paths(report):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if found := PATH_START.match(line):
            start = found.group(1)
        elif found := PATH_END.match(line):
            end = found.group(1)
        elif found := PATH_SLACK.match(line):
            if start is None or end is None:
                raise RuntimeError(f"{report}: slack without start and end point")
            paths.append((float(found.group(1)), start, end))
            start = end = None
    if not paths:
        raise RuntimeError(f"{report}: no path found")
    return sorted(paths)[:WORST_PATHS]


def columns(rows, left):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) if column < left else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def whole_table(results, modes, corners):
    rows = [("mode", "corner", "check", "flat WNS", "hier WNS", "diff", "flat TNS", "hier TNS", "diff")]
    for mode in modes:
        for corner in corners:
            flat = results[mode, corner, "flat"]
            hier = results[mode, corner, "hier"]
            for check in ("setup", "hold"):
                wns = f"{check}_wns"
                tns = f"{check}_tns"
                rows.append((mode, corner, check,
                             f"{flat[wns]:.1f}", f"{hier[wns]:.1f}", f"{flat[wns] - hier[wns]:+.1f}",
                             f"{flat[tns]:.1f}", f"{hier[tns]:.1f}", f"{flat[tns] - hier[tns]:+.1f}"))
    return columns(rows, 3)


def shown(value):
    return "-" if value is None else f"{value:.1f}"


def class_table(results, modes, corners):
    rows = [("mode", "corner", "check", "top flat", "top hier", "partition flat", "partition alone",
             "ports flat", "ports hier")]
    for mode in modes:
        for corner in corners:
            flat = results[mode, corner, "flat"]
            hier = results[mode, corner, "hier"]
            alone = results[mode, corner, "alone"]
            for check in ("setup", "hold"):
                rows.append((mode, corner, check,
                             shown(flat[f"top_{check}"]), shown(hier[f"top_{check}"]),
                             shown(flat[f"inside_{check}"]), shown(alone[f"inside_{check}"]),
                             shown(flat[f"ports_{check}"]), shown(hier[f"ports_{check}"])))
    return columns(rows, 3)


def reference_table(results, modes, corners):
    rows = [("mode", "corner", "clock", "view", "register", "mean", "early", "late")]
    for mode in modes:
        for corner in corners:
            for view in VIEWS:
                for clock, (mean, early, late, pin) in sorted(results[mode, corner, view]["reference"].items()):
                    rows.append((mode, corner, clock, view, pin, f"{mean:.1f}", f"{early:.1f}", f"{late:.1f}"))
    return columns(rows, 5) if len(rows) > 1 else ["no port budget counts from a register"]


def judge(results, args):
    """Rows of (mode, corner, figure, value, limit, verdict)."""
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            flat = results[mode, corner, "flat"]
            hier = results[mode, corner, "hier"]
            alone = results[mode, corner, "alone"]
            for check in ("setup", "hold"):
                value = flat[f"{check}_wns"]
                rows.append((mode, corner, f"flat {check} WNS", f"{value:.1f}", f"at least {args.min_slack:g}",
                             value >= args.min_slack))
            rows.append((mode, corner, "flat registers without their clock edge", str(flat["unclocked"]), "none",
                         flat["unclocked"] == 0))
            for clock in sorted(set(flat["reference"]) | set(hier["reference"])):
                label = f"reference {clock}, flat - hier"
                limit = f"within {args.agreement:g}"
                if clock not in flat["reference"] or clock not in hier["reference"]:
                    rows.append((mode, corner, label, "missing", limit, False))
                    continue
                difference = flat["reference"][clock][0] - hier["reference"][clock][0]
                rows.append((mode, corner, label, f"{difference:+.1f}", limit, abs(difference) <= args.agreement))
            pairs = (("top", "flat - hier", flat, hier), ("inside", "flat - alone", flat, alone))
            for group, label, first, second in pairs:
                name = "top" if group == "top" else "partition"
                for check in ("setup", "hold"):
                    key = f"{group}_{check}"
                    limit = f"within {args.agreement:g}"
                    if first[key] is None or second[key] is None:
                        rows.append((mode, corner, f"{name} {check}, {label}", "no path", limit, False))
                        continue
                    difference = first[key] - second[key]
                    rows.append((mode, corner, f"{name} {check}, {label}", f"{difference:+.1f}", limit,
                                 abs(difference) <= args.agreement))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-build", type=Path, default=ROOT / "build" / "llanidloes_rld")
    parser.add_argument("--channel-build", type=Path, default=ROOT / "build" / "rld_channel")
    parser.add_argument("--channel-constraints", type=Path, default=ROOT / "constraints",
                        help="folder of the partition's SDC for each mode, those it was built with")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "metrics" / "flat_timing")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--min-slack", type=float, default=0.0, help="least flat setup and hold slack, ps")
    parser.add_argument("--agreement", type=float, default=5.0,
                        help="largest difference between the flat figures and each level's own, ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.top_build = args.top_build.resolve()
    args.channel_build = args.channel_build.resolve()
    args.channel_constraints = args.channel_constraints.resolve()
    args.out = args.out.resolve()

    report = args.out / "flat_timing.txt"
    report.unlink(missing_ok=True)
    missing = required_inputs(args)
    if missing:
        for path in missing:
            print(f"flat_timing: missing {path}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    results = {}
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            for view in VIEWS:
                try:
                    results[mode, corner, view] = run_session(args, mode, corner, view)
                except RuntimeError as error:
                    failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"flat_timing: FAIL {failure}")
        return 1

    lines = [f"top {args.top_build}", f"partition {args.channel_build}",
             f"partition constraints {args.channel_constraints}", ""]
    lines.append("whole design, worst slack and total negative slack in ps")
    lines += whole_table(results, args.modes, args.corners)
    lines += ["", "worst slack by path class in ps (partition: paths that start and end in one copy)"]
    lines += class_table(results, args.modes, args.corners)
    lines += ["", "clock arrival that the port budgets count from in ps (mean over the top's own registers, "
              "or the partition's alone, and the register nearest it)"]
    lines += reference_table(results, args.modes, args.corners)
    lines.append("")
    for mode in args.modes:
        for corner in args.corners:
            for view in VIEWS:
                figures = results[mode, corner, view]
                lines.append(f"{mode} {corner} {view}: {figures['instances']} instances, "
                             f"{figures['unannotated']} drivers without parasitics, {figures['partial']} partly annotated, "
                             f"{figures['unclocked']} registers without their clock edge, "
                             f"{figures['crossings']} partition crossing exceptions, "
                             f"{figures['disabled']} mux scan arcs disabled")
    lines.append("")
    try:
        for mode in args.modes:
            for corner in args.corners:
                for check in ("setup", "hold"):
                    lines.append(f"worst flat {check} paths, {mode} {corner}")
                    for slack, start, end in worst_paths(args.out / f"{mode}_{corner}_flat_{check}.rpt"):
                        lines.append(f"  {slack:8.1f}  {start} -> {end}")
                    lines.append("")
    except RuntimeError as error:
        print(f"flat_timing: FAIL {error}")
        return 1

    verdicts = judge(results, args)
    lines.append("checks, ps")
    lines += columns([("mode", "corner", "figure", "value", "limit", "verdict")]
                     + [(*row[:5], "PASS" if row[5] else "FAIL") for row in verdicts], 3)
    failed = sum(1 for row in verdicts if not row[5])
    lines.append("")
    lines.append(f"flat_timing: {failed} of {len(verdicts)} checks failed" if failed
                 else f"flat_timing: all {len(verdicts)} checks passed")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat_timing: written to {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
