#!/usr/bin/env python3
"""Time the top with its partitions flat and as Liberty views, and compare."""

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
VIEWS = ("flat", "hier")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
NUMBER = r"-?\d+(?:\.\d+)?"
SUMMARY = re.compile(
    r"^mode (?P<mode>\w+) corner (?P<corner>\w+) view (?P<view>\w+)"
    + "".join(rf" {name} (?P<{name}>{NUMBER})" for name in FIGURES)
    + r" unannotated (?P<unannotated>\d+) partial (?P<partial>\d+)"
    r" crossings (?P<crossings>\d+) instances (?P<instances>\d+)$"
)
PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)")
WORST_PATHS = 10


def required_inputs(top_build, channel_build, corners):
    files = [top_build / "6_final.v", top_build / "6_final.spef",
             channel_build / "6_final.v", channel_build / "6_final.spef"]
    files += [channel_build / "views" / f"rld_channel_{corner}.lib" for corner in corners]
    return [path for path in files if not path.is_file()]


def run_session(args, mode, corner, view):
    stem = f"{mode}_{corner}_{view}"
    summary = args.out / f"{stem}.summary"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, VIEW=view,
                       TOP_BUILD=str(args.top_build), CHANNEL_BUILD=str(args.channel_build),
                       REPORT_DIR=str(args.out))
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
    figures.update({name: int(match[name]) for name in ("unannotated", "partial", "crossings", "instances")})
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


def table(results, modes, corners):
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
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.rjust(width) if column > 2 else cell.ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-build", type=Path, default=ROOT / "build" / "llanidloes_rld")
    parser.add_argument("--channel-build", type=Path, default=ROOT / "build" / "rld_channel")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "metrics" / "flat_timing")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.top_build = args.top_build.resolve()
    args.channel_build = args.channel_build.resolve()
    args.out = args.out.resolve()

    report = args.out / "flat_timing.txt"
    report.unlink(missing_ok=True)
    missing = required_inputs(args.top_build, args.channel_build, args.corners)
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

    lines = [f"top {args.top_build}", f"partition {args.channel_build}", "worst slack and total negative slack in ps", ""]
    lines += table(results, args.modes, args.corners)
    lines.append("")
    for mode in args.modes:
        for corner in args.corners:
            for view in VIEWS:
                figures = results[mode, corner, view]
                lines.append(f"{mode} {corner} {view}: {figures['instances']} instances, "
                             f"{figures['unannotated']} drivers without parasitics, {figures['partial']} partly annotated, "
                             f"{figures['crossings']} partition crossing exceptions")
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
    report.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"flat_timing: written to {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
