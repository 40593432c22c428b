#!/usr/bin/env python3
"""Clock arrivals of check-clock's sink dump (CHECK_CLOCK_DUMP) grouped by unit, for one clock and corner.

With one dump: each unit's sink count and its earliest, median and latest arrival. With two (for example the tree
stage's database on placement estimates and the final one with its SPEF): both, and the median of each sink's change
from the first to the second. Used for skew_01. Fails on a missing or malformed dump, on a clock or corner with no
sinks, and on two dumps whose sinks differ.

    python3 scripts/clock_units.py [--clock clk_core] [--corner slow] DUMP [DUMP2]
"""
import argparse
import re
import sys
from collections import defaultdict

CORNERS = ("slow", "fast")  # the column order of check_clock.tcl's dump


def load(path, clock, corner):
    column = 2 + CORNERS.index(corner)
    arrivals = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_units: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 + len(CORNERS):
                sys.exit(f"clock_units: {path} line {number} has {len(fields)} fields, not {2 + len(CORNERS)}")
            try:
                times = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"clock_units: {path} line {number}: arrival is not a number")
            if fields[0] == clock:
                arrivals[fields[1]] = times[column - 2]
    if not arrivals:
        sys.exit(f"clock_units: {path} has no sinks of {clock}")
    return arrivals


def unit(pin):
    match = re.match(r"(g_col\[\d\])\.u_column\.", pin)
    if match:
        return match.group(1)
    match = re.match(r"(u_[a-z_]+|spare)", pin)
    return match.group(1) if match else "other"


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corner", default="slow", choices=CORNERS)
    parser.add_argument("dumps", nargs="+")
    args = parser.parse_args()
    if len(args.dumps) > 2:
        sys.exit("clock_units: one or two dumps")
    dumps = [load(path, args.clock, args.corner) for path in args.dumps]
    if len(dumps) == 2 and set(dumps[0]) != set(dumps[1]):
        sys.exit(f"clock_units: the dumps' {args.clock} sinks differ")
    groups = defaultdict(list)
    for pin in dumps[0]:
        groups[unit(pin)].append(pin)
    last = dumps[-1]
    header = f"{'unit':<14} {'sinks':>5}"
    for path in args.dumps:
        header += f" | {'min':>6} {'median':>6} {'max':>6}"
    if len(dumps) == 2:
        header += " | change (median)"
    print(f"{args.clock} at {args.corner}, ps; units by their median in {args.dumps[-1]}")
    print(header)
    for name in sorted(groups, key=lambda name: median([last[pin] for pin in groups[name]])):
        pins = groups[name]
        line = f"{name:<14} {len(pins):>5}"
        for dump in dumps:
            values = [dump[pin] for pin in pins]
            line += f" | {min(values):6.1f} {median(values):6.1f} {max(values):6.1f}"
        if len(dumps) == 2:
            line += f" | {median([dumps[1][pin] - dumps[0][pin] for pin in pins]):+6.1f}"
        print(line)
    for path, dump in zip(args.dumps, dumps):
        values = dump.values()
        print(f"{path}: {len(dump)} sinks, {min(values):.1f} to {max(values):.1f}, spread {max(values) - min(values):.1f}")


if __name__ == "__main__":
    main()
