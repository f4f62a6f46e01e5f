#!/usr/bin/env python3
"""Put the timing groups of each pin of a written timing model in a fixed order."""

import argparse
import re
import sys
from pathlib import Path


def key(group):
    related = re.search(r'related_pin : "([^"]*)"', group)
    kind = re.search(r"timing_type : (\w+)", group)
    return (related.group(1) if related else "", kind.group(1) if kind else "", group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path, help="rewritten in place")
    args = parser.parse_args()

    lines = args.liberty.read_text().splitlines(keepends=True)
    ordered = []
    index = 0
    runs = 0
    while index < len(lines):
        if lines[index].strip() != "timing() {":
            ordered.append(lines[index])
            index += 1
            continue

        # one run of sibling groups, each to its closing brace
        groups = []
        while index < len(lines) and lines[index].strip() == "timing() {":
            start = index
            depth = 0
            while True:
                if index == len(lines):
                    sys.exit(f"{args.liberty}: timing group from line {start + 1} never closes")
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            groups.append("".join(lines[start:index]))
        ordered.extend(sorted(groups, key=key))
        runs += 1

    text = "".join(ordered)
    if sorted(text.splitlines()) != sorted("".join(lines).splitlines()):
        sys.exit(f"{args.liberty}: reordering changed the content")
    if not runs:
        sys.exit(f"{args.liberty}: no timing group")
    args.liberty.write_text(text)


if __name__ == "__main__":
    main()
