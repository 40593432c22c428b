#!/usr/bin/env python3
"""Own check: no clock net of a routed DEF goes round a macro far beyond its pins.

For each net with USE CLOCK, the routed wire (segments of every layer, vias left out) is set against the
rectilinear minimum spanning tree of its pins, which no route that goes straight between them exceeds. A net
whose wire exceeds that tree by more than --limit um while a macro lies in the box of its pins is a detour
round the macro, and fails the check. Other nets over the limit are listed but do not fail.

Pins are placed at the centre of their first shape in the LEF for macros given with --lef, and at the instance's
origin for standard cells (within a cell's size). The limit of 20 um is about 10 ps at SS on the clock layers:
in route_16 and route_17 the 56 um detour of clknet_leaf_23_clk_core_tap_column2_net round column 2's bank 2 SRAM
put 27 ps on its registers (skew_02).

The check fails on a DEF without UNITS, COMPONENTS or NETS, without clock nets, with a net pin on an unplaced
instance, or when no macro of the LEF files is placed.

    python3 scripts/check_clock_routes.py [--limit 20] --lef MACRO.lef [--lef ...] DEF
"""
import argparse
import re
import sys


def fail_inputs(message):
    print(f"FAIL clock_routes {message}")
    sys.exit(1)


def read_lef(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        fail_inputs(f"cannot read {path}: {error}")
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail_inputs(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        macros[name] = (float(size.group(1)), float(size.group(2)), pins)


def place(origin, orient, width, height, x, y):
    """A point (x, y) of a macro's LEF frame in the DEF's frame, for the orientations without rotation"""
    ox, oy = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FS":
        return ox + x, oy + height - y
    fail_inputs(f"orientation {orient} of a macro is not handled")


def spanning_tree(points):
    count = len(points)
    inside = [False] * count
    distance = [float("inf")] * count
    distance[0] = 0.0
    total = 0.0
    for _ in range(count):
        best = min((distance[index], index) for index in range(count) if not inside[index])[1]
        inside[best] = True
        total += distance[best]
        bx, by = points[best]
        for index in range(count):
            if not inside[index]:
                step = abs(points[index][0] - bx) + abs(points[index][1] - by)
                if step < distance[index]:
                    distance[index] = step
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("def_file")
    args = parser.parse_args()
    if not args.lef:
        fail_inputs("no macro LEF given")
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail_inputs(f"cannot read {args.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nNETS " not in text or "\nCOMPONENTS " not in text:
        fail_inputs(f"{args.def_file} has no UNITS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master = match.group(1), match.group(2)
        origin = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        orient = match.group(5)
        places[name] = (master, origin, orient)
        if master in macros:
            width, height, _pins = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, origin[0], origin[1], origin[0] + width, origin[1] + height))
    if not boxes:
        fail_inputs(f"no macro of {', '.join(args.lef)} is placed in {args.def_file}")

    def pin_point(inst, pin, net):
        if inst not in places:
            fail_inputs(f"{net} names {inst}, which has no placement")
        master, origin, orient = places[inst]
        if master in macros:
            width, height, pins = macros[master]
            if pin not in pins:
                fail_inputs(f"{net} names pin {pin} of {inst}, which {master} has no shape for")
            return place(origin, orient, width, height, *pins[pin])
        return origin

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    clock_nets = 0
    over = []
    for block in re.split(r"\n\s*- ", nets)[1:]:
        if "+ USE CLOCK" not in block:
            continue
        clock_nets += 1
        head = block.split("+", 1)[0]
        name = head.split()[0]
        points = [pin_point(inst, pin, name) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        length = 0.0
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
            length += (abs(x1 - x0) + abs(y1 - y0)) / dbu
        if len(points) < 2:
            continue
        tree = spanning_tree(points)
        if length - tree <= args.limit:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        inside = [box[0] for box in boxes
                  if box[1] < max(xs) and box[3] > min(xs) and box[2] < max(ys) and box[4] > min(ys)]
        over.append((length - tree, name, length, tree, len(points), inside))
    if not clock_nets:
        fail_inputs(f"{args.def_file} has no clock nets")
    failing = [item for item in over if item[5]]
    print(f"clock_routes: {clock_nets} clock nets, {len(over)} with over {args.limit:.0f} um of wire beyond "
          f"their pins' spanning tree, {len(failing)} of them round a macro")
    for extra, name, length, tree, pins, inside in sorted(over, reverse=True):
        where = f"round {' '.join(inside)}" if inside else "no macro in its pins' box"
        print(f"  {extra:6.1f} um beyond  wire {length:7.1f}  tree {tree:7.1f}  pins {pins:3d}  {name}  ({where})")
    if failing:
        worst = max(failing)
        print(f"FAIL clock_routes {len(failing)} clock nets go round a macro, worst {worst[0]:.1f} um beyond "
              f"their pins' spanning tree ({worst[1]}), limit {args.limit:.0f} um")
        sys.exit(1)
    print(f"PASS clock_routes no clock net goes round a macro more than {args.limit:.0f} um beyond its pins' spanning tree")


if __name__ == "__main__":
    main()
