#!/usr/bin/env python3
"""Asynchronously asserted resets in register cones.

usage: reset_cones.py NETLIST.json

Reads the generic gate netlist that reset_cones.tcl writes. A signal is asynchronously asserted if it is
the reset port rst_core_n or rst_noc_n, the output of a gate with such an input, or the output of a
register whose asynchronous clear, set or load pin is asynchronously asserted. The check fails if such a
signal reaches the D, enable or synchronous reset pin of any register, latch or macro other than:

  - the first stage of each reset synchronizer, which samples its raw reset, and
  - u_noc_rx.in_valid, which samples the s_axis handshake that the sender sees, and s_axis_tready
    falls as soon as rst_noc_n is asserted.

Every other register must see each reset through a synchronizer of its own domain, so at one clock edge.
The check also fails if the raw resets do not reach every synchronizer first stage, or do not reach
s_axis_tready and m_axis_tvalid, since then it has not traced what it claims to trace.
Prints RESET-CONES PASS or RESET-CONES FAIL with the registers concerned.
"""
import json
import sys

RESET_PORTS = ["rst_core_n", "rst_noc_n"]
FIRST_STAGES = ["u_rst_core_core.stage[0]", "u_rst_noc_noc.stage[0]", "u_rst_noc_core.stage[0]",
                "u_rst_core_noc.meta"]
HANDSHAKE = ["u_noc_rx.in_valid"]
GATED_OUTPUTS = ["s_axis_tready", "m_axis_tvalid"]

# Yosys single-bit sequential cells: the pins sampled at a clock edge or while a latch is open, and the
# pins that change the output at once
SAMPLED = {"D", "E", "SI", "SE"}
ASYNC = {"S", "L", "AD"}


def sequential_pins(cell_type):
    """(sampled pins, asynchronous pins) of a sequential simple cell, or None for a gate."""
    name = cell_type.strip("$_")
    if cell_type.startswith("$_SDFF") or cell_type.startswith("$_SDFFE") or cell_type.startswith("$_SDFFCE"):
        return SAMPLED | {"R"}, set()
    if cell_type.startswith("$_DFFSR") or cell_type.startswith("$_DFFSRE"):
        return SAMPLED, ASYNC | {"R"}
    if cell_type.startswith("$_ALDFF"):
        return SAMPLED, ASYNC
    if cell_type.startswith("$_DFF_") or cell_type.startswith("$_DFFE_"):
        suffix = cell_type.split("_")[2]
        # $_DFF_P_ and $_DFFE_PP_ have no reset; $_DFF_PN0_ and $_DFFE_PN0P_ have an asynchronous one
        if (cell_type.startswith("$_DFF_") and len(suffix) == 1) or (cell_type.startswith("$_DFFE_") and len(suffix) == 2):
            return SAMPLED, set()
        return SAMPLED, {"R"}
    if cell_type.startswith("$_DLATCH") or cell_type.startswith("$_SR_"):
        return {"D"}, {"R", "S"}
    if cell_type.startswith("$_"):
        return None
    return "other"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if "cgra_tile" not in modules:
        print("RESET-CONES FAIL no module cgra_tile in the netlist")
        return 1
    top = modules["cgra_tile"]

    # names of bits: public names first, then the deepest, which is the register's own
    bit_name = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), -item[0].count("."), len(item[0]))):
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    port_bits = {}
    for name, port in top["ports"].items():
        port_bits[name] = [bit for bit in port["bits"] if isinstance(bit, int)]
    for name in RESET_PORTS + GATED_OUTPUTS:
        if name not in port_bits:
            print(f"RESET-CONES FAIL port {name} is missing")
            return 1

    readers = {}
    cells = []
    unknown = set()
    for cell_name, cell in top["cells"].items():
        kind = sequential_pins(cell["type"])
        if kind == "other":
            if cell["type"] not in modules or "blackbox" in modules[cell["type"]].get("attributes", {}):
                kind = "macro"
            else:
                unknown.add(cell["type"])
                continue
        directions = cell.get("port_directions", {})
        entry = {"name": cell_name, "type": cell["type"], "kind": kind, "cell": cell}
        cells.append(entry)
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input" or (directions.get(pin) is None and pin not in ("Q", "Y")):
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((entry, pin))
    if unknown:
        print("RESET-CONES FAIL cells of unknown type: " + ", ".join(sorted(unknown)))
        return 1

    tainted = set()
    work = []
    for name in RESET_PORTS:
        for bit in port_bits[name]:
            tainted.add(bit)
            work.append(bit)
    sinks = {}
    while work:
        bit = work.pop()
        for entry, pin in readers.get(bit, []):
            kind = entry["kind"]
            outputs = []
            if kind is None:
                outputs = [b for p, bits in entry["cell"]["connections"].items() if p == "Y" for b in bits]
            elif kind == "macro":
                sinks.setdefault(entry["name"], set()).add(pin)
            else:
                sampled, asynchronous = kind
                if pin in asynchronous:
                    outputs = entry["cell"]["connections"].get("Q", [])
                elif pin in sampled:
                    sinks.setdefault(entry["name"], set()).add(pin)
            for out in outputs:
                if isinstance(out, int) and out not in tainted:
                    tainted.add(out)
                    work.append(out)

    def register_name(entry):
        if entry["kind"] == "macro":
            return entry["name"]
        q = entry["cell"]["connections"].get("Q", [None])[0]
        return bit_name.get(q, entry["name"])

    by_name = {entry["name"]: entry for entry in cells}
    reached = {}
    for cell_name, pins in sinks.items():
        reached[register_name(by_name[cell_name])] = (by_name[cell_name]["type"], sorted(pins))

    allowed = FIRST_STAGES + HANDSHAKE
    bad = sorted(name for name in reached if name not in allowed)
    async_registers = sorted(register_name(e) for e in cells
                             if e["kind"] not in (None, "macro")
                             and any(b in tainted for b in e["cell"]["connections"].get("Q", [])))
    missing = [name for name in FIRST_STAGES if name not in reached]
    ungated = [name for name in GATED_OUTPUTS if not any(b in tainted for b in port_bits[name])]

    registers = sum(1 for e in cells if e["kind"] not in (None, "macro"))
    print(f"registers and latches {registers}, macros {sum(1 for e in cells if e['kind'] == 'macro')}")
    print(f"reached by a raw reset: {len(reached)}")
    for name in sorted(reached):
        if name not in bad:
            print(f"  allowed {name} ({reached[name][0]} {','.join(reached[name][1])})")
    print(f"registers with an asynchronously asserted output: {len(async_registers)}")
    for name in async_registers[:20]:
        print(f"  {name}")
    failed = False
    if bad:
        failed = True
        print(f"RESET-CONES FAIL {len(bad)} registers take an asynchronously asserted reset in their cone")
        for name in bad[:40]:
            print(f"  {name} ({reached[name][0]} {','.join(reached[name][1])})")
        if len(bad) > 40:
            print(f"  ... and {len(bad) - 40} more")
    if missing:
        failed = True
        print("RESET-CONES FAIL synchronizer first stages not reached by their reset: " + ", ".join(missing))
    if ungated:
        failed = True
        print("RESET-CONES FAIL outputs not gated by rst_noc_n: " + ", ".join(ungated))
    if not failed:
        print(f"RESET-CONES PASS only the {len(FIRST_STAGES)} synchronizer first stages and "
              f"{len(HANDSHAKE)} handshake register take a raw reset; "
              f"{', '.join(GATED_OUTPUTS)} are gated by it")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
