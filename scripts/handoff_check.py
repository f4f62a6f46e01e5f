#!/usr/bin/env python3
"""Check that every hand-off view of a level is there, not empty and of its own design."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GDS_HEADER = b"\x00\x06\x00\x02"


def head(path, size=4096):
    with path.open("rb") as handle:
        return handle.read(size).decode("latin-1")


def text(path):
    return path.read_text(encoding="latin-1")


def problems(path, level):
    if not path.is_file():
        return ["missing"]
    if path.stat().st_size == 0:
        return ["empty"]
    name = path.name
    found = []
    if name.endswith(".gds"):
        with path.open("rb") as handle:
            start = handle.read(len(GDS_HEADER))
        if start != GDS_HEADER:
            found.append("no GDSII header record")
    elif name.endswith(".lef"):
        content = text(path)
        if not re.search(rf"^MACRO {level}\s*$", content, re.M) or not re.search(rf"^END {level}\s*$", content, re.M):
            found.append(f"no whole MACRO {level}")
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-len(".lib")]
        content = text(path)
        if corner not in CORNERS:
            found.append(f"no corner in the name {name}")
        elif not re.search(rf"^library \({level}_{corner}\)", content, re.M):
            found.append(f"no library {level}_{corner}")
        if not re.search(rf'^\s*cell \("?{level}"?\)', content, re.M):
            found.append(f"no cell {level}")
        if content.count("{") != content.count("}"):
            found.append("unbalanced braces, the file is cut short")
    elif name.endswith(".v"):
        content = text(path)
        if not re.search(rf"^module {level}\b", content, re.M) or not re.search(r"^endmodule\b", content, re.M):
            found.append(f"no whole module {level}")
    elif name.endswith(".spef"):
        start = head(path)
        if not start.startswith("*SPEF") or f'*DESIGN "{level}"' not in start:
            found.append(f"no SPEF header for {level}")
    elif name.endswith(".sdc"):
        if "create_clock" not in text(path):
            found.append("no clock")
    elif name.endswith(".clocks.txt"):
        content = text(path)
        for corner in CORNERS.values():
            if not re.search(rf"^core_clk at {corner}\b", content, re.M):
                found.append(f"no table at {corner}")
        if not re.search(r"^clock_report: .*checks (passed|failed)", content, re.M):
            found.append("the report stops before its verdict")
    else:
        found.append("a kind of view this check does not know")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the design whose views these are")
    parser.add_argument("views", nargs="+", type=Path)
    args = parser.parse_args()

    failed = 0
    for path in args.views:
        found = problems(path, args.level)
        if found:
            failed += 1
            print(f"  {path}: FAIL, {'; '.join(found)}")
        else:
            print(f"  {path}: {path.stat().st_size:,} bytes")
    print(f"handoff {args.level}: {len(args.views) - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
