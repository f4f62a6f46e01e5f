#!/usr/bin/env python3
"""List the RTL files a level needs, packages first, by following instances from its top module."""

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "input", "output", "inout", "logic", "wire", "reg", "assign", "always", "always_ff",
    "always_comb", "always_latch", "if", "else", "for", "case", "begin", "end", "function", "task",
    "return", "localparam", "parameter", "typedef", "import", "generate", "genvar", "int", "bit",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\(|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\()", re.M)
PACKAGE = re.compile(r"\b([A-Za-z_]\w*)::")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def walk(rtl_dir, top, stop):
    modules = []
    packages = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name in modules:
            continue
        path = rtl_dir / f"{name}.sv"
        if not path.exists():
            sys.exit(f"rtl_files: no file for module {name} ({path})")
        modules.append(name)
        if name in stop:
            continue
        text = COMMENT.sub("", path.read_text())
        for package in PACKAGE.findall(text) + re.findall(r"\bimport\s+(\w+)\s*::", text):
            if package not in packages and (rtl_dir / f"{package}.sv").exists():
                packages.append(package)
        for child in INSTANCE.findall(text):
            if child in KEYWORDS or child in modules or child in pending:
                continue
            if (rtl_dir / f"{child}.sv").exists() or child.startswith("rld_"):
                pending.append(child)
    return packages, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, one module per file")
    parser.add_argument("--stop", nargs="*", default=[], help="modules read for their ports only")
    args = parser.parse_args()
    rtl_dir = Path(args.rtl)
    packages, modules = walk(rtl_dir, args.top, set(args.stop))
    # a package can import another: keep the shared package first
    packages.sort(key=lambda name: name != "rld_pkg")
    print(" ".join(str(rtl_dir / f"{name}.sv") for name in packages + modules))


if __name__ == "__main__":
    main()
