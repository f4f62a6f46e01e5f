#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from collections import Counter
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver

RANGES = (
    ("T/50 to T/3", 1 / 50, 1 / 3),
    ("T/3 to T", 1 / 3, 1.0),
    ("T to 3.3 T", 1.0, 3.3),
    ("T/120 to T/50", 1 / 120, 1 / 50),
)
SEED = 1
RECORDS = 20000
LIFETIMES = ("RLD", "CoM")
REPLACED = ("scale clipped", "windows beyond 12 bits", "field full")
OUTCOMES = ("compared", "reserved", "beyond 0xFFFF", "no lifetime", "model only")


class AccuracyError(Exception):
    pass


def whole(value):
    return math.floor(value + 0.5)


def draw(rng, low, high):
    width = rng.randint(256, 2000)
    window = 2 * width
    background_width = rng.randint(128, 1024)
    rate = rng.uniform(0, 0.5)
    centroid = rng.uniform(0, 20)
    photons = rng.uniform(1000, 16000)
    tau = window * math.exp(rng.uniform(math.log(low), math.log(high)))

    # signal split and moment
    decay = math.exp(-width / tau)
    share_b = decay / (1 + decay)

    # the tail is left out where expm1 would overflow, since it is below 1e-300 T there
    tail = window / math.expm1(window / tau) if window < 700 * tau else 0.0
    mean = centroid + tau - tail

    # whole counts
    a = whole(photons * (1 - share_b) + rate * width)
    b = whole(photons * share_b + rate * width)
    g = whole(rate * background_width)
    m = whole(photons * mean + rate * window * window / 2)

    # registers from the windows
    start = background_width
    end = start + window
    config = solver.config_for_windows((start, start + width), (start + width, end), (0, background_width),
                                       centroid)

    # a draw that a register or a record field cannot hold is replaced and counted
    if solver.INVALID in (config["RLD_SCALE"], config["BG_GATE_SCALE"], config["BG_WINDOW_SCALE"]):
        return "scale clipped", None, None
    if end > 0xFFF:
        return "windows beyond 12 bits", None, None
    if a >> 14 or b >> 14 or g >> 10 or m >> 26:
        return "field full", None, None
    return None, solver.record(a, b, g, m), config


def evaluate(value, config):
    results = solver.solve(value, config)
    if not isinstance(results, tuple) or len(results) != 3 \
            or not all(isinstance(result, int) and 0 <= result <= 0xFFFF for result in results):
        raise AccuracyError("record 0x%016x: model result missing or out of range (%r)" % (value, results))

    # a mean below T/237 makes reference() probe expm1 out of range and raise OverflowError, and the
    # record then counts as reference failed
    try:
        return results[:2], solver.reference(value, config)
    except OverflowError:
        return results[:2], None


def outcome(model, reference):
    if reference is None:
        return "no lifetime" if model == solver.INVALID else "model only"
    if model != solver.INVALID:
        return "compared"
    return "beyond 0xFFFF" if reference >= solver.INVALID else "reserved"


def measure(rng, name, low, high, records):
    counts = Counter()
    outcomes = {lifetime: Counter() for lifetime in LIFETIMES}
    worst = dict.fromkeys(LIFETIMES, 0.0)
    done = 0
    while done < records:
        reason, value, config = draw(rng, low, high)
        counts["draws"] += 1
        if reason:
            counts[reason] += 1
            if counts["draws"] > 10 * records:
                raise AccuracyError("range %s: %s, too few records can be formed" % (name, dict(counts)))
            continue
        done += 1

        models, references = evaluate(value, config)
        if references is None:
            counts["reference failed"] += 1
            continue
        for index, lifetime in enumerate(LIFETIMES):
            kind = outcome(models[index], references[index])
            outcomes[lifetime][kind] += 1
            if kind == "compared":
                error = abs(models[index] - references[index]) / references[index]
                worst[lifetime] = max(worst[lifetime], error)

    missing = ["%s %s" % (lifetime, dict(outcomes[lifetime])) for lifetime in LIFETIMES
               if not outcomes[lifetime]["compared"]]
    if missing:
        raise AccuracyError("range %s: no record has both a model and a reference lifetime, %s, "
                            "reference failed %d" % (name, "; ".join(missing), counts["reference failed"]))
    return name, worst, counts, outcomes


def percent(error):
    if error == 0:
        return "0%"
    digits = max(0, 1 - math.floor(math.log10(100 * error)))
    return "%.*f%%" % (digits, 100 * error)


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(*header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, *map(line, header), rule, *map(line, rows), rule])


def report(rows, records):
    accuracy = table(
        [["tau", "worst RLD error", "worst CoM error"]],
        [[name, percent(worst["RLD"]), percent(worst["CoM"])] for name, worst, _, _ in rows])
    draws = table(
        [["tau", "draws", *REPLACED, "records", "reference failed"]],
        [[name, *("{:,}".format(counts[kind]) for kind in ("draws", *REPLACED)), "{:,}".format(records),
          "{:,}".format(counts["reference failed"])] for name, _, counts, _ in rows])
    results = table(
        [["tau", "lifetime", *OUTCOMES]],
        [[name, lifetime, *("{:,}".format(outcomes[lifetime][kind]) for kind in OUTCOMES)]
         for name, _, _, outcomes in rows for lifetime in LIFETIMES])
    return "\n\n".join((accuracy, draws, results))


def ratio(text):
    try:
        value = Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise argparse.ArgumentTypeError("%r is not a ratio" % text)
    if value <= 0:
        raise argparse.ArgumentTypeError("tau / T must be positive")
    return value


def main():
    parser = argparse.ArgumentParser(description="Worst lifetime errors of solve() against reference() "
                                                 "on noise-free records, as reStructuredText tables.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--records", type=int, default=RECORDS, help="records per range")
    parser.add_argument("--range", nargs=2, type=ratio, action="append", metavar=("LOW", "HIGH"),
                        help="a range of tau / T (for example 1/50 1/3) in place of the document's four")
    args = parser.parse_args()

    ranges = RANGES
    if args.range:
        ranges = [("%s T to %s T" % (low, high), float(low), float(high)) for low, high in args.range]
    if args.records < 1 or any(low >= high for _, low, high in ranges):
        parser.error("a range needs LOW < HIGH and at least one record")

    rng = random.Random(args.seed)
    try:
        rows = [measure(rng, name, low, high, args.records) for name, low, high in ranges]
    except AccuracyError as error:
        sys.exit("accuracy.py: " + str(error))
    print(report(rows, args.records))


if __name__ == "__main__":
    main()
