# B0 patch: the changed registers' cones of the B0 netlist, cut where A0 already has the signal
"""
usage: b0_cones.py cones A0.v B0.v CELLS OUT_DIR
       b0_cones.py assign OUT_DIR

'cones' simulates both netlists on shared random sources, finds the registers and outputs whose next state
differs, copies their B0 fan-in cones down to nets that A0 already has, and writes the cones as a small module for
mapping onto the spare types. 'assign' takes the mapped module, picks for each gate the placed spare of its type
nearest to the registers that the gate feeds among those whose use keeps every logic cell within 30 um of a free
spare of that type, and writes the edits that b0_eco.tcl applies.
"""
import fnmatch
import gzip
import json
import math
import os
import random
import re
import sys

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
library_dir = os.path.join(platform, "lib", "NLDM")
spare_types = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "OR4x1", "AO22x1", "AOI22x1",
               "OAI22x1", "XOR2x1", "AO22x2", "TIEHIx1", "TIELOx1"]
spare_flop = "SDFHx1"
# the farthest that any logic may lie from a free spare of each type, also after B0 (scripts/check_b0_gates.tcl)
spare_reach = 30.0
# reset synchronizer stages, held at 1 (released) for the released simulation
reset_registers = "u_rst_*"
blocks = 32
block_bits = 256
width = blocks * block_bits
mask = (1 << width) - 1
block_levels = [random.Random(block).randint(-6, 6) for block in range(blocks)]


# Liberty: pin directions and the function of each output

def liberty_files(vts=("L", "SL", "R")):
    names = []
    for vt in vts:
        tag = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[vt]
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            names.append(os.path.join(library_dir, f"asap7sc7p5t_{group}_{tag}_SS_nldm_{date}.lib.gz"))
        names.append(os.path.join(library_dir, f"asap7sc7p5t_SEQ_{tag}_SS_nldm_220123.lib"))
    names.append(os.path.join(library_dir, "fakeram7_256x32.lib"))
    return names


def read_liberty(files):
    cells = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False, "gate": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
    return cells


# Yosys's own gates, as a netlist written before technology mapping holds them
generic_gates = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A * B", "$_OR_": "A + B", "$_XOR_": "(A * !B) + (!A * B)",
    "$_NAND_": "!(A * B)", "$_NOR_": "!(A + B)", "$_XNOR_": "(A * B) + (!A * !B)", "$_ANDNOT_": "A * !B",
    "$_ORNOT_": "A + !B", "$_MUX_": "(A * !S) + (B * S)", "$_NMUX_": "!((A * !S) + (B * S))",
    "$_AOI3_": "!((A * B) + C)", "$_OAI3_": "!((A + B) * C)", "$_AOI4_": "!((A * B) + (C * D))",
    "$_OAI4_": "!((A + B) * (C + D))",
}


def add_generic_gates(cells):
    for name, text in generic_gates.items():
        pins = {pin: "input" for pin in "ABCDS" if re.search(rf"\b{pin}\b", text)}
        pins["Y"] = "output"
        cells[name] = {"pins": pins, "functions": {"Y": text}, "sequential": False, "gate": False}
    return cells


def compile_function(text, inputs):
    """A Liberty function as Python source over the signature variables, '~' taken within the mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M^{primary()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result}^{term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{xor_term()})"
        return result

    return expression()


# Structural Verilog as written by Yosys and OpenROAD

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, file_name, cells):
        with open(file_name) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = token_pattern.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.cells = cells
        self.parse()
        self.connect()

    def next(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "wire", "inout"):
                bits = None
                if self.peek() == "[":
                    self.next()
                    msb = int(self.next())
                    self.next()
                    lsb = int(self.next())
                    self.next()
                    bits = (msb, lsb)
                while True:
                    net = self.name(self.next())
                    self.ranges[net] = bits
                    if token == "input":
                        self.inputs.append(net)
                    elif token == "output":
                        self.outputs.append(net)
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.next()
                self.aliases.extend(zip(left, right))
            elif token == "endmodule":
                continue
            else:
                cell = self.name(token)
                instance = self.name(self.next())
                self.next()
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.next()
                        continue
                    self.next()
                    pin = self.next()
                    self.next()
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.next()
                self.next()
                self.next()
                self.instances[instance] = (cell, pins)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(size)))]
        net = self.name(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.next()
                step = -1 if msb >= lsb else 1
                return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.next()
            return [f"{net}[{msb}]"]
        bits = self.ranges.get(net)
        if bits:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [net]

    def expand(self, net):
        bits = self.ranges.get(net)
        if not bits:
            return [net]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]

    def connect(self):
        """Drivers and loads of every bit, with the nets of each assign merged into one."""
        self.parent = {}

        def find(net):
            while self.parent.get(net, net) != net:
                net = self.parent[net]
            return net

        ports = {bit for port in self.inputs + self.outputs for bit in self.expand(port)}
        for left, right in self.aliases:
            left_root, right_root = find(left), find(right)
            if left_root != right_root:
                # constants, then ports, name the merged net
                if right_root.startswith("<const") or (right_root in ports and not left_root.startswith("<const")):
                    self.parent[left_root] = right_root
                else:
                    self.parent[right_root] = left_root
        self.find = find
        self.driver = {}
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                raise SystemExit(f"b0_cones: no Liberty for {cell} ({instance})")
            for pin, bits in pins.items():
                direction = library["pins"].get(pin)
                for index, bit in enumerate(bits):
                    net = find(bit)
                    key = (instance, pin, index if len(bits) > 1 else None)
                    if direction == "output":
                        self.driver[net] = key
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(key)
        for port in self.inputs:
            for bit in self.expand(port):
                self.driver[find(bit)] = ("<port>", bit, None)


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def state_pin(cell):
    return "D" if "D" in cell["pins"] else None


class Simulator:
    """Bit-parallel simulation. Sources take values by name, so that both netlists see the same inputs."""

    def __init__(self, netlist, sources, constants):
        self.netlist = netlist
        self.sources = sources
        self.values = {"<const0>": 0, "<const1>": mask}
        self.values.update(constants)
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            generator = random.Random(key)
            value = 0
            for block in range(blocks):
                # Most sources share their block's bias, so that wide ANDs and ORs (the ready logic) turn both ways.
                level = block_levels[block] if generator.random() < 0.8 else generator.randint(-4, 4)
                bits = generator.getrandbits(block_bits)
                for _ in range(abs(level)):
                    other = generator.getrandbits(block_bits)
                    bits = bits & other if level < 0 else bits | other
                value |= bits << (block * block_bits)
            self.sources[key] = value
        return self.sources[key]

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            cell = self.netlist.cells[cell_name]
            inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
            source = compile_function(cell["functions"][pin], inputs)
            self.compiled[key] = (inputs, eval(f"lambda v, M: {source}"))
        return self.compiled[key]

    def value(self, net):
        netlist = self.netlist
        net = netlist.find(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin, index = driver
            if instance == "<port>":
                self.values[current] = self.source("port:" + pin)
                stack.pop()
                continue
            cell_name, pins = netlist.instances[instance]
            cell = netlist.cells[cell_name]
            if cell["sequential"] or pin not in cell["functions"] or cell["gate"]:
                # Flop outputs take the register's value by name. A QN output is its complement.
                value = self.source("register:" + register_name(instance) if cell["sequential"] and not cell["gate"]
                                    else f"pin:{instance}/{pin}/{index}")
                if cell["sequential"] and not cell["gate"] and cell["functions"].get(pin, "").endswith("IQN"):
                    value ^= mask
                self.values[current] = value
                stack.pop()
                continue
            inputs, evaluate = self.function(cell_name, pin)
            missing = [netlist.find(pins[name][0]) for name in inputs
                       if pins.get(name) and netlist.find(pins[name][0]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[netlist.find(pins[name][0])] if pins.get(name) else 0 for name in inputs]
            self.values[current] = evaluate(arguments, mask)
            stack.pop()
        return self.values[net]


def registers(netlist):
    """Register name to (instance, D net), for every flop; clock gates are left out."""
    found = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if not cell["sequential"] or cell["gate"] or "D" not in pins:
            continue
        found[register_name(instance)] = (instance, netlist.find(pins["D"][0]))
    return found


# cones

def cones(a0_file, b0_file, cells_file, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    cells = add_generic_gates(read_liberty(liberty_files()))
    a0 = Netlist(a0_file, cells)
    b0 = Netlist(b0_file, cells)

    # Functional mode: scan_en low, so every scan flop takes D. The released sims also hold the reset
    # synchronizers released, so that a B0 signal can be cut at an A0 copy that differs only in reset.
    sources = {}
    released = {}
    a0_sim = Simulator(a0, sources, {a0.find("scan_en"): 0})
    b0_sim = Simulator(b0, sources, {b0.find("scan_en"): 0})
    a0_released = Simulator(a0, released, {a0.find("scan_en"): 0})
    b0_released = Simulator(b0, released, {b0.find("scan_en"): 0})
    for netlist in (a0, b0):
        for instance in netlist.instances:
            if fnmatch.fnmatch(register_name(instance), reset_registers):
                released["register:" + register_name(instance)] = mask
    a0_registers = registers(a0)
    b0_registers = registers(b0)

    # registers and outputs whose next state differs
    changed = []
    added = []
    for name, (instance, d_net) in sorted(b0_registers.items()):
        if name not in a0_registers:
            added.append(name)
            continue
        if b0_sim.value(d_net) != a0_sim.value(a0_registers[name][1]):
            changed.append(name)
    removed = sorted(name for name in set(a0_registers) - set(b0_registers) if not name.startswith("spare_"))
    outputs_changed = [bit for port in b0.outputs for bit in b0.expand(port)
                       if b0_sim.value(bit) != a0_sim.value(bit)]
    print(f"b0_cones: {len(b0_registers)} B0 registers, {len(a0_registers)} in A0")
    print(f"b0_cones: changed {changed}, added {added}, missing in B0 {removed[:10]}, outputs {outputs_changed}")
    if removed:
        raise SystemExit("b0_cones: B0 lacks registers of A0, which a metal-only change cannot remove")
    if outputs_changed:
        raise SystemExit("b0_cones: an output port changes, which the patch does not handle")
    if not changed and not added:
        raise SystemExit("b0_cones: the netlists do not differ")

    # every A0 net by its released value
    positions = {}
    with open(cells_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("inst", "spare"):
                positions[fields[1]] = (float(fields[3]), float(fields[4]))
    a0_index = {}
    a0_high = []
    for net, (instance, pin, index) in a0.driver.items():
        if instance != "<port>":
            cell = a0.cells[a0.instances[instance][0]]
            if cell["gate"] or instance.startswith("spare_") or a0.instances[instance][0].startswith("TIE"):
                continue
        value = a0_released.value(net)
        if value == mask:
            a0_high.append(net)
        if value in (0, mask):
            continue
        a0_index.setdefault(value, []).append(net)

    def place_of(net):
        instance = a0.driver[net][0]
        return positions.get(instance, (1e6, 1e6))

    def nearest_net(candidates, place):
        return min(candidates, key=lambda net: (place_of(net)[0] - place[0]) ** 2 + (place_of(net)[1] - place[1]) ** 2)

    targets = {name: b0_registers[name][1] for name in changed + added}
    places = {name: positions.get(a0_registers[name][0]) for name in changed}

    # The B0 cones, cut where A0 has the same signal with the reset released. A cut may take the A0 copy
    # that equals the B0 signal, or one that the reset forces low, and the choice that needs fewer gates
    # to restore the reset is kept.
    def build(prefer):
        notes = []
        gates = {}
        inputs = {}
        new_sources = {}
        uses = {}
        for name in changed + added:
            top = targets[name]
            place = places.get(name) or next(iter(places.values()))
            stack = [top]
            seen = set()
            uses[name] = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in new_sources:
                    uses[name].add(new_sources[net][0])
                    continue
                if net in gates:
                    stack.extend(gates[net][2])
                    continue
                if net in inputs:
                    continue
                if net.startswith("<const"):
                    gates[net] = (net[6], [], [])
                    continue
                driver = b0.driver.get(net)
                if driver is None:
                    raise SystemExit(f"b0_cones: {net} has no driver in B0")
                instance, pin, index = driver
                cell = None
                if instance != "<port>":
                    cell = b0.cells[b0.instances[instance][0]]
                    if cell["sequential"] and not cell["gate"] and register_name(instance) in added:
                        new_sources[net] = (register_name(instance), pin)
                        uses[name].add(register_name(instance))
                        continue
                value = b0_released.value(net)
                full = b0_sim.value(net)
                if value in (0, mask) and net != top:
                    # constant while the reset is released: the check below restores the reset
                    gates[net] = ("1" if value else "0", [], [])
                    continue
                if value not in (0, mask):
                    # A copy of either sense that the choice prefers is taken before any other copy: a net
                    # equal only while the reset is released, of the first sense, is the last resort. On the
                    # RTL of 4a24ec2, A0 has such a net beside the inverted exact copy of B0's status read
                    # strobe, and taking it broke the sticky flag's cone.
                    choices = []
                    for inverted, key in ((False, value), (True, value ^ mask)):
                        if key not in a0_index:
                            continue
                        candidates = a0_index[key]
                        flip = mask if inverted else 0
                        exact = [candidate for candidate in candidates if a0_sim.value(candidate) ^ flip == full]
                        gated = [candidate for candidate in candidates
                                 if (a0_sim.value(candidate) ^ flip) & ~(a0_released.value(candidate) ^ flip) == 0
                                 and a0_sim.value(candidate) ^ flip != a0_released.value(candidate) ^ flip]
                        preferred = (gated or exact) if prefer == "gated" else exact
                        choices.append((inverted, candidates, preferred))
                    for inverted, candidates, preferred in choices:
                        if preferred:
                            inputs[net] = (nearest_net(preferred, place), inverted)
                            break
                    else:
                        if choices:
                            inverted, candidates, preferred = choices[0]
                            inputs[net] = (nearest_net(candidates, place), inverted)
                    if net in inputs:
                        continue
                if instance == "<port>":
                    inputs[net] = (a0.find(pin), False)
                    continue
                if b0.cells[b0.instances[instance][0]]["sequential"]:
                    register = register_name(instance)
                    if register not in a0_registers:
                        raise SystemExit(f"b0_cones: {net} comes from {register}, which A0 lacks")
                    a0_cell, a0_pins = a0.instances[a0_registers[register][0]]
                    if pin not in a0_pins or a0.cells[a0_cell]["functions"].get(pin) != cell["functions"].get(pin):
                        raise SystemExit(f"b0_cones: {register} has no {pin} of the same sense in A0")
                    inputs[net] = (a0.find(a0_pins[pin][0]), False)
                    continue
                cell_name, pins = b0.instances[instance]
                cell = b0.cells[cell_name]
                names = [name for name, direction in cell["pins"].items() if direction == "input"]
                fanin = [b0.find(pins[name][0]) for name in names]
                gates[net] = (cell["functions"][pin], names, fanin)
                stack.extend(fanin)

        # Each cone on A0's own values must give B0's next state. Where it differs only in reset, the
        # nearest A0 net that is high while the reset is released is ANDed in.
        def cone_value(net, memo):
            if net in memo:
                return memo[net]
            if net in inputs:
                candidate, inverted = inputs[net]
                value = a0_sim.value(candidate) ^ (mask if inverted else 0)
            elif net in new_sources:
                value = b0_sim.value(net)
            elif net in gates:
                text, names, fanin = gates[net]
                source = compile_function(text, names)
                value = eval(f"lambda v, M: {source}")([cone_value(other, memo) for other in fanin], mask)
            else:
                raise SystemExit(f"b0_cones: {net} is outside the cone")
            memo[net] = value
            return value

        outputs = {}
        for name in changed + added:
            top = targets[name]
            wanted = b0_sim.value(top)
            got = cone_value(top, {})
            if got == wanted:
                outputs[name] = top
                continue
            place = places.get(name) or next(iter(places.values()))
            gating = [net for net in a0_high if got & a0_sim.value(net) == wanted]
            if not gating:
                return None
            enable = nearest_net(gating, place)
            enable_input = f"<enable>{enable}"
            inputs[enable_input] = (enable, False)
            gated = f"<gated>{name}"
            gates[gated] = ("(A * B)", ["A", "B"], [top, enable_input])
            outputs[name] = gated
            notes.append(f"b0_cones: {name} is gated by {enable}, high while the reset is released")

        return gates, inputs, new_sources, uses, outputs, notes

    builds = [result for result in (build("exact"), build("gated")) if result is not None]
    if not builds:
        raise SystemExit("b0_cones: a cone differs from B0 beyond the reset")
    gates, inputs, new_sources, uses, outputs, notes = min(builds, key=lambda result: len(result[5]))
    for note in notes:
        print(note)

    # the cone as a module of assigns, each A0 net an input and each target an output
    signals = {}

    def signal(net):
        if net not in signals:
            signals[net] = f"n{len(signals)}"
        return signals[net]

    # A0 nets by their full value, for the complement of each cone input that A0 may already have
    a0_full = {}
    for net, (instance, pin, index) in a0.driver.items():
        if instance != "<port>" and (instance.startswith("spare_") or a0.cells[a0.instances[instance][0]]["gate"]):
            continue
        a0_full.setdefault(a0_sim.value(net), []).append(net)

    lines = ["module b0_patch ("]
    ports = []
    port_nets = {}
    assigns = []
    for net, (candidate, inverted) in sorted(inputs.items()):
        port = f"a0_{len(port_nets)}"
        complements = a0_full.get(a0_sim.value(candidate) ^ mask, [])
        port_nets[port] = {"net": candidate, "inverted": inverted, "place": place_of(candidate),
                           "value": hex(a0_sim.value(candidate)),
                           "complement": nearest_net(complements, place_of(candidate)) if complements else None}
        ports.append(f"  input {port}")
        assigns.append(f"  assign {signal(net)} = {'~' if inverted else ''}{port};")
    for net, (register, pin) in sorted(new_sources.items()):
        port = f"new_{len(port_nets)}"
        port_nets[port] = {"register": register, "pin": pin, "value": hex(b0_sim.value(net))}
        ports.append(f"  input {port}")
        assigns.append(f"  assign {signal(net)} = {port};")
    output_ports = {}
    for name in outputs:
        port = f"out_{len(output_ports)}"
        output_ports[port] = name
        ports.append(f"  output {port}")
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in list(gates) + list(inputs) + list(new_sources):
        lines.append(f"  wire {signal(net)};")
    lines.extend(assigns)
    for net, (text, names, fanin) in gates.items():
        expression = text
        for name, source in sorted(zip(names, fanin), key=lambda pair: -len(pair[0])):
            expression = re.sub(rf"\b{name}\b", signal(source), expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = {"0": "1'b0", "1": "1'b1"}.get(expression, expression)
        lines.append(f"  assign {signal(net)} = {expression};")
    for port, name in output_ports.items():
        lines.append(f"  assign {port} = {signal(outputs[name])};")
    lines.append("endmodule")
    with open(os.path.join(out_dir, "b0_cone.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the spare types as a genlib of unit area, so that the mapper counts cells
    with open(os.path.join(out_dir, "b0_spares.genlib"), "w") as handle:
        for type_name in spare_types:
            cell = cells[f"{type_name}_ASAP7_75t_L"]
            for pin, text in cell["functions"].items():
                text = {"0": "CONST0", "1": "CONST1"}.get(text.strip(), text)
                handle.write(f"GATE {type_name}_ASAP7_75t_L 1 {pin}={text}; PIN * UNKNOWN 1 999 1 0 1 0\n")

    summary = {
        "changed": changed, "added": added, "inputs": port_nets, "outputs": output_ports,
        "targets": {name: {"register": a0_registers[name][0] if name in a0_registers else None,
                           "place": places.get(name), "uses": sorted(uses[name])} for name in changed + added},
        "b0_gates": len(gates),
        "expected": {port: hex(b0_sim.value(targets[name])) for port, name in output_ports.items()},
    }
    with open(os.path.join(out_dir, "b0_cone.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"b0_cones: {len(gates)} gates in the cones, {len(inputs)} A0 nets and {len(new_sources)} new "
          f"register outputs at their inputs, {len(outputs)} outputs")


# spare assignment

def spare_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def assign(out_dir):
    with open(os.path.join(out_dir, "b0_cone.json")) as handle:
        summary = json.load(handle)
    cells = read_liberty(liberty_files(("L",)))
    mapped = Netlist(os.path.join(out_dir, "b0_mapped.v"), cells)

    spares = {}
    with open(os.path.join(out_dir, "a0_cells.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "spare" and fields[5] == "free":
                spares.setdefault(fields[2], []).append((fields[1], float(fields[3]), float(fields[4])))
    positions = {}
    with open(os.path.join(out_dir, "a0_cells.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("inst", "spare"):
                positions[fields[1]] = (float(fields[3]), float(fields[4]))
    used = set()

    # Logic places as check_b0_gates.tcl counts them after B0 (cell centres on a 1 um grid), in 30 um buckets.
    # Every spare type must stay within spare_reach of all logic, less the grid's 0.71 um and a margin.
    logic_buckets = {}
    with open(os.path.join(out_dir, "a0_cells.txt")) as handle:
        for point in {(round(float(fields[3])), round(float(fields[4])))
                      for fields in map(str.split, handle) if fields[0] == "inst"}:
            logic_buckets.setdefault((point[0] // 30, point[1] // 30), []).append(point)
    reach_limit = spare_reach - 0.71 - 0.5

    def near(point_list, place, radius):
        return [point for point in point_list if math.hypot(point[-2] - place[0], point[-1] - place[1]) <= radius]

    def keeps_reach(master, spare):
        """True when every logic place within reach of this spare has another free spare of its type in reach."""
        kind = spare_type(master)
        others = near([other[1:] for name, others in spares.items() if spare_type(name) == kind
                       for other in others if other[0] not in used and other[0] != spare[0]],
                      spare[1:], 2 * reach_limit)
        column, row = int(spare[1] // 30), int(spare[2] // 30)
        for bucket_x in range(column - 1, column + 2):
            for bucket_y in range(row - 1, row + 2):
                for point in near(logic_buckets.get((bucket_x, bucket_y), []), spare[1:], reach_limit):
                    if not any(math.hypot(other[0] - point[0], other[1] - point[1]) <= reach_limit
                               for other in others):
                        return False
        return True

    def nearest(master, place):
        """The free spare of this type nearest to the place that keeps the type's reach, else the nearest."""
        candidates = sorted((spare for spare in spares.get(master, []) if spare[0] not in used),
                            key=lambda spare: (spare[1] - place[0]) ** 2 + (spare[2] - place[1]) ** 2)
        if not candidates:
            raise SystemExit(f"b0_cones: no free spare {master}")
        best = next((spare for spare in candidates if keeps_reach(master, spare)), None)
        if best is None:
            best = candidates[0]
            print(f"b0_cones: no free {master} keeps the type within {spare_reach:.0f} um of all logic; "
                  f"the nearest taken")
        distance = math.hypot(best[1] - place[0], best[2] - place[1])
        if best is not candidates[0]:
            print(f"b0_cones: {best[0]} taken at {distance:.1f} um for the reach, the nearest "
                  f"{candidates[0][0]} at {math.hypot(candidates[0][1] - place[0], candidates[0][2] - place[1]):.1f} um")
        used.add(best[0])
        return best

    # where each output's register sits; new registers first get a spare flop near the registers they feed
    known = [target["place"] for target in summary["targets"].values() if target["place"]]
    centre = (sum(place[0] for place in known) / len(known), sum(place[1] for place in known) / len(known))
    output_places = {}
    new_flops = {}
    for port, name in summary["outputs"].items():
        target = summary["targets"][name]
        output_places[port] = target["place"]
    for port, info in summary["inputs"].items():
        if "register" in info and info["register"] not in new_flops:
            new_flops[info["register"]] = None

    # gates of the mapped module and the outputs each one reaches
    gate_list = []
    driver_of = {}
    for instance, (cell_name, pins) in mapped.instances.items():
        gate_list.append(instance)
        for pin, bits in pins.items():
            if cells[cell_name]["pins"].get(pin) == "output":
                driver_of[mapped.find(bits[0])] = instance
    reaches = {instance: set() for instance in gate_list}
    for port in summary["outputs"]:
        stack = [mapped.find(port)]
        seen = set()
        while stack:
            net = stack.pop()
            instance = driver_of.get(net)
            if instance is None or instance in seen:
                continue
            seen.add(instance)
            reaches[instance].add(port)
            cell_name, pins = mapped.instances[instance]
            stack.extend(mapped.find(bits[0]) for pin, bits in pins.items()
                         if cells[cell_name]["pins"].get(pin) == "input")

    def place_of_ports(ports):
        points = [output_places[port] for port in ports if output_places.get(port)]
        if not points:
            points = [centre]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    for register in new_flops:
        fed = [port for port, name in summary["outputs"].items()
               if name != register and register in summary["targets"][name]["uses"]]
        new_flops[register] = nearest(f"{spare_flop}_ASAP7_75t_L", place_of_ports(fed))
        for port, name in summary["outputs"].items():
            if name == register:
                output_places[port] = new_flops[register][1:]

    edits = []
    gate_spares = {}
    gate_spares_names = {}
    for instance in sorted(gate_list, key=lambda name: mapped.instances[name][0]):
        cell_name = mapped.instances[instance][0]
        gate_spares[instance] = nearest(cell_name, place_of_ports(reaches[instance]) if reaches[instance] else centre)
        gate_spares_names[instance] = gate_spares[instance][0]

    # nets: cone inputs take the A0 copy nearest to their first gate, internal nets are new
    def a0_net(port):
        info = summary["inputs"][port]
        if "register" in info:
            return ("flop", new_flops[info["register"]][0], info["pin"])
        return ("net", info["net"], None)

    # The mapped cones, fed with A0's values, must give B0's next state of every target.
    values = {mapped.find(port): int(info["value"], 16) for port, info in summary["inputs"].items()}
    check = Simulator(mapped, {}, values)
    for port, expected in summary["expected"].items():
        if check.value(port) != int(expected, 16):
            raise SystemExit(f"b0_cones: the mapped cone of {summary['outputs'][port]} differs from B0")
    print(f"b0_cones: the mapped cones give B0's next state on {width} patterns")

    # An inverter on a cone input goes where A0 already has the complement of that input.
    net_names = {}
    for instance in list(gate_list):
        cell_name, pins = mapped.instances[instance]
        if not cell_name.startswith("INVx1_"):
            continue
        source = mapped.find(pins["A"][0])
        complement = summary["inputs"].get(source, {}).get("complement")
        if complement:
            net_names[mapped.find(pins["Y"][0])] = ("net", complement, None)
            gate_list.remove(instance)
            del gate_spares[instance]
            used.discard(gate_spares_names.pop(instance))

    new_count = 0
    for instance in sorted(gate_list):
        cell_name, pins = mapped.instances[instance]
        spare = gate_spares[instance]
        connections = []
        for pin, bits in sorted(pins.items()):
            net = mapped.find(bits[0])
            if net not in net_names:
                if net in summary["inputs"]:
                    net_names[net] = a0_net(net)
                elif net.startswith("<const"):
                    raise SystemExit(f"b0_cones: constant on {instance}/{pin}")
                else:
                    net_names[net] = ("new", f"b0_net_{new_count}", None)
                    new_count += 1
            connections.append((pin, net_names[net]))
        edits.append({"spare": spare[0], "master": cell_name, "place": spare[1:], "pins": connections})

    rewires = []
    for port, name in summary["outputs"].items():
        net = mapped.find(port)
        if net not in net_names:
            if net in summary["inputs"]:
                net_names[net] = a0_net(net)
            else:
                raise SystemExit(f"b0_cones: output {port} has no driver in the mapped cone")
        target = summary["targets"][name]
        if target["register"]:
            rewires.append({"instance": target["register"], "pin": "D", "net": net_names[net]})
        elif name in new_flops:
            rewires.append({"instance": new_flops[name][0], "pin": "D", "net": net_names[net]})
        else:
            raise SystemExit(f"b0_cones: {name} is an output port, which the patch does not handle")

    # the edits as Tcl data for b0_eco.tcl
    def tcl_net(net):
        kind, name, pin = net
        return f"{{{kind} {{{name}}} {pin or '-'}}}"

    with open(os.path.join(out_dir, "b0_edits.tcl"), "w") as handle:
        handle.write("# generated by flow/cgra_tile/b0_cones.py assign\n")
        for edit in edits:
            pins = " ".join(f"{pin} {tcl_net(net)}" for pin, net in edit["pins"])
            handle.write(f"b0_gate {{{edit['spare']}}} {edit['master']} {{{pins}}}\n")
        for rewire in rewires:
            handle.write(f"b0_rewire {{{rewire['instance']}}} {rewire['pin']} {tcl_net(rewire['net'])}\n")
    counts = {}
    for edit in edits:
        counts[edit["master"]] = counts.get(edit["master"], 0) + 1
    for register, flop in new_flops.items():
        counts[flop[0].split("_")[2]] = counts.get(flop[0].split("_")[2], 0) + 1
    total = len(edits) + len(new_flops)
    print(f"b0_cones: {total} spares used ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))})")
    for edit in edits:
        print(f"b0_cones: {edit['spare']} at {edit['place'][0]:.2f} {edit['place'][1]:.2f}")
    for register, flop in new_flops.items():
        print(f"b0_cones: {register} on {flop[0]} at {flop[1]:.2f} {flop[2]:.2f}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "cones":
        cones(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "assign":
        assign(sys.argv[2])
    else:
        raise SystemExit(__doc__)
