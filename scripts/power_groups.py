#!/usr/bin/env python3
"""Group sign-off's instance power table (power/instances.tsv) by cell class for the specification."""
import csv
import re
import sys

# clock tree cells by the names that the tree stage gives them
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_balance_|clock_split_|sram_clock_buffer_|clk_\w+_trunk|clk_\w+_tap)")
CLASSES = [
    ("macros (estimate)", lambda name, cell: cell.startswith("fakeram")),
    ("clock tree buffers and dummy loads", lambda name, cell: CLOCK_NAMES.match(name) is not None),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("flops", lambda name, cell: re.match(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell) is not None),
    ("hold buffers", lambda name, cell: cell.startswith("HB")),
    ("fill, decap and taps", lambda name, cell: re.match(r"^(FILLER|DECAP|TAPCELL)", cell) is not None),
    ("other logic", lambda name, cell: True),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main(path):
    totals = {label: [0, 0.0, 0.0] for label, _ in CLASSES}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"power_groups: unexpected columns {reader.fieldnames} in {path}")
        rows = 0
        for row in reader:
            cell = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", row["cell"])
            try:
                total = float(row["total_w"])
                leakage = float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: unparsed line {reader.line_num} in {path}")
            label = next(label for label, test in CLASSES if test(row["instance"], cell))
            totals[label][0] += 1
            totals[label][1] += total
            totals[label][2] += leakage
            rows += 1
    if rows == 0:
        sys.exit(f"power_groups: no instance in {path}")
    outside = [0, 0.0, 0.0]
    print(f"{'group':36} {'instances':>10} {'power_mw':>10} {'leakage_mw':>11}")
    for label, (count, total, leakage) in totals.items():
        print(f"{label:36} {count:10d} {total * 1e3:10.3f} {leakage * 1e3:11.3f}")
        if not label.startswith("macros"):
            outside = [outside[0] + count, outside[1] + total, outside[2] + leakage]
    print(f"{'outside the macros':36} {outside[0]:10d} {outside[1] * 1e3:10.3f} {outside[2] * 1e3:11.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py SIGNOFF_OUT/power/instances.tsv")
    main(sys.argv[1])
