#!/usr/bin/env python3
"""Write the content hashes of a stage's inputs to a stamp file, touching it only when they change."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--rtl", help="add the RTL files of this top module")
    parser.add_argument("--stop", nargs="*", default=[], help="modules read for their ports only")
    parser.add_argument("--note", action="append", default=[], help="a setting that is not a file, such as a variable")
    args = parser.parse_intermixed_args()

    inputs = list(args.inputs)
    if args.rtl:
        listing = subprocess.run(
            [sys.executable, str(Path(__file__).with_name("rtl_files.py")), args.rtl, "--stop", *args.stop],
            capture_output=True, text=True)
        if listing.returncode:
            sys.exit(listing.stderr.strip() or "stamp: no RTL list")
        inputs += listing.stdout.split()

    lines = []
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: no input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"note  {note}" for note in args.note]
    text = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
