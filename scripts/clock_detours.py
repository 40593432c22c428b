#!/usr/bin/env python3
"""Clock nets of a routed DEF whose wire is much longer than the box of their pins.

For each net with USE CLOCK: the routed length (segments of every layer, vias left out) and the half perimeter of
the box around its instance pins (taken at each instance's placed origin, so within a cell's size). Lists the nets
whose wire exceeds that half perimeter by more than --extra um, longest detour first. Used for skew_02. Fails on a
DEF without a NETS section, without clock nets, or with a net whose instance has no placement.

    python3 scripts/clock_detours.py [--extra 20] DEF
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extra", type=float, default=20.0)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"clock_detours: cannot read {args.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nNETS " not in text or "\nCOMPONENTS " not in text:
        sys.exit(f"clock_detours: {args.def_file} has no UNITS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = []
    clock_nets = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = block.split("+", 1)[0]
        if "+ USE CLOCK" not in block:
            continue
        clock_nets += 1
        name = head.split()[0]
        points = []
        for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                continue
            if inst not in places:
                sys.exit(f"clock_detours: {name} names {inst}, which has no placement")
            points.append(places[inst])
        length = 0.0
        layers = {}
        for line in block.split("\n"):
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+)\s+(.*)", line)
            if not match:
                continue
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2))
            if len(coords) < 2:
                continue
            (x0, y0), (x1, y1) = coords[0], coords[1]
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            segment = (abs(x1 - x0) + abs(y1 - y0)) / dbu
            length += segment
            layers[match.group(1)] = layers.get(match.group(1), 0.0) + segment
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        if length - box > args.extra:
            found.append((length - box, name, length, box, len(points) - 1, layers))
    if not clock_nets:
        sys.exit(f"clock_detours: {args.def_file} has no clock nets")
    print(f"clock_detours: {clock_nets} clock nets, {len(found)} with over {args.extra:.0f} um of wire beyond their pins' box")
    for extra, name, length, box, fanout, layers in sorted(found, reverse=True):
        spread = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers.items()))
        print(f"{extra:7.1f} um beyond  wire {length:7.1f}  box {box:6.1f}  fanout {fanout:3d}  {name}  ({spread})")


if __name__ == "__main__":
    main()
