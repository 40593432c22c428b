#!/usr/bin/env python3
"""Functional reference model of the cgra_tile.

The model takes the inbound packet stream and gives, per bank, the elements that the host drains, the op count and
the status fields that do not depend on timing. It is not cycle accurate. After every packet it runs the array to
quiescence: the scheduler grants the lowest-numbered ready subgraph, and a granted quantum is evaluated at once,
element by element, through the subgraph's PEs in dataflow order. For a mapping that keeps the mapping rules the
results equal those of the tile, because every link carries quanta in grant order.

Tile("b0") follows stepping B0: a grant keeps the current subgraph while it is ready, else it takes the lowest-numbered
ready one, and status() also returns the sticky drop flag, which every drop sets and every status read clears. Where a
drop and the read of the flag are close in time, the outcome depends on the cycle, and the case marks the pair of
status packets instead of a value.
"""

from collections import deque

# sizes
COLS = 4
ROWS = 2
NUM_PE = 8
NUM_BANKS = 16
NUM_SG = 8
BANK_ELEMS = 512
QUANTUM = 64
MIN_OPEN_THR = QUANTUM + 1
DRAIN_MAX = 28

# packet types
PKT_CONFIG, PKT_DESC, PKT_DATA, PKT_CTRL, PKT_STATUS = 1, 2, 3, 4, 5
CTRL_START, CTRL_STOP, CTRL_CLOSE, CTRL_STATUS, CTRL_CLEAR = 0, 1, 2, 3, 4

# PE operations
(OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHRA, OP_MIN, OP_MAX, OP_CLT, OP_CEQ, OP_PASS,
 OP_MUL, OP_MULH, OP_MAC) = range(15)
OP_PASS15 = 15
MULTIPLY_OPS = (OP_MUL, OP_MULH, OP_MAC)

# operand sources
SRC_BANK, SRC_VERT, SRC_WEST, SRC_EAST, SRC_R0, SRC_R1, SRC_IMM, SRC_ZERO = range(8)
INPUT_SOURCES = (SRC_BANK, SRC_VERT, SRC_WEST, SRC_EAST)

# output selects
OUT_NONE, OUT_RESULT, OUT_OPA = 0, 1, 2

# bank ports
PORT_HOST, PORT_TOP, PORT_BOT, PORT_NONE = 0, 1, 2, 3

# register targets
WREG_NONE, WREG_R0, WREG_R1 = 0, 1, 2


class MappingError(Exception):
    pass


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def u16(value):
    return value & 0xFFFF


def pe_index(row, col):
    return 4 * row + col


def bank_index(col, k):
    return 4 * col + k


# packet encoding

def entry(op, a=SRC_ZERO, b=SRC_ZERO, bank=OUT_NONE, vert=OUT_NONE, west=OUT_NONE, east=OUT_NONE,
          wreg=WREG_NONE, wsrc=0, k=0, steer=0, imm=0, en=1):
    return (en & 1) | (op & 15) << 1 | (a & 7) << 5 | (b & 7) << 8 | (bank & 3) << 11 | (vert & 3) << 13 \
        | (west & 3) << 15 | (east & 3) << 17 | (wreg & 3) << 19 | (wsrc & 1) << 21 | (k & 3) << 22 \
        | (steer & 1) << 24 | (imm & 0xFFFF) << 25


def config_store_beat(pe, index, value):
    return (pe & 7) << 56 | 0 << 52 | (index & 7) << 48 | (value & 0xFFFFFFFFFFFF)


def config_reg_beat(pe, reg, value, target=None):
    if target is None:
        target = 1 if reg == 0 else 2
    return (pe & 7) << 56 | (target & 15) << 52 | (value & 0xFFFF)


def bank_desc_beat(bank, writer, reader, thr=0, wpq=0):
    return 0 << 60 | (bank & 15) << 56 | (wpq & 0x7F) << 13 | (thr & 0x1FF) << 4 | (reader & 3) << 2 | (writer & 3)


def sg_desc_beat(sg, in_mask, out_mask, valid=1):
    return 1 << 60 | (sg & 7) << 56 | (valid & 1) << 32 | (out_mask & 0xFFFF) << 16 | (in_mask & 0xFFFF)


def header(kind, low=0):
    return (kind & 15) << 60 | low


def data_header(mask, n, close=False):
    return header(PKT_DATA, (1 << 26 if close else 0) | (n & 0x3FF) << 16 | (mask & 0xFFFF))


def ctrl_header(op, mask=0):
    return header(PKT_CTRL, (op & 15) << 56 | (mask & 0xFFFF))


def pack_elements(elements):
    """Elements to 64-bit beats, four to a beat, unused slots zero."""
    beats = []
    for start in range(0, len(elements), 4):
        word = 0
        for j, value in enumerate(elements[start:start + 4]):
            word |= u16(value) << (16 * j)
        beats.append(word)
    return beats


def mask_of(banks):
    mask = 0
    for b in banks:
        mask |= 1 << b
    return mask


def banks_of(mask):
    return [b for b in range(NUM_BANKS) if mask >> b & 1]


# PE entry

class Entry:
    def __init__(self, value):
        self.value = value
        self.en = value & 1
        self.op = value >> 1 & 15
        self.a = value >> 5 & 7
        self.b = value >> 8 & 7
        self.out = {"bank": value >> 11 & 3, "vert": value >> 13 & 3, "west": value >> 15 & 3,
                    "east": value >> 17 & 3}
        self.wreg = value >> 19 & 3
        self.wsrc = value >> 21 & 1
        self.k = value >> 22 & 3
        self.steer = value >> 24 & 1
        self.imm = value >> 25 & 0xFFFF

    def inputs(self):
        return sorted({s for s in (self.a, self.b) if s in INPUT_SOURCES})

    def active(self, row):
        if not self.en or not self.inputs():
            return False
        if row == 1 and self.op in MULTIPLY_OPS:
            return False
        return True


def compute(op, a, b, acc):
    sa, sb = s16(a), s16(b)
    if op == OP_ADD:
        r = a + b
    elif op == OP_SUB:
        r = a - b
    elif op == OP_AND:
        r = a & b
    elif op == OP_OR:
        r = a | b
    elif op == OP_XOR:
        r = a ^ b
    elif op == OP_SHL:
        r = a << (b & 15)
    elif op == OP_SHRA:
        r = sa >> (b & 15)
    elif op == OP_MIN:
        r = a if sa < sb else b
    elif op == OP_MAX:
        r = a if sa > sb else b
    elif op == OP_CLT:
        r = 1 if sa < sb else 0
    elif op == OP_CEQ:
        r = 1 if u16(a) == u16(b) else 0
    elif op == OP_MUL:
        r = sa * sb
    elif op == OP_MULH:
        r = (sa * sb) >> 15
    elif op == OP_MAC:
        r = acc + u16(sa * sb)
    else:
        r = a
    return u16(r)


# banks

class Bank:
    def __init__(self):
        self.valid = False
        self.writer = PORT_NONE
        self.reader = PORT_NONE
        self.thr = 0
        self.wpq = 0
        self.elements = deque()
        self.closed = False

    def reopen(self, writer, reader, thr, wpq):
        self.valid = True
        self.writer, self.reader, self.thr, self.wpq = writer, reader, thr, wpq
        self.elements = deque()
        self.closed = False

    def clear(self):
        self.valid = False
        self.elements = deque()
        self.closed = False

    @property
    def count(self):
        return len(self.elements)

    def has_data(self):
        if not self.valid:
            return False
        if self.closed:
            return self.count > 0
        return self.count >= max(self.thr, MIN_OPEN_THR)

    def has_room(self):
        return self.valid and BANK_ELEMS - self.count >= self.wpq

    def in_sram(self):
        return self.count if self.closed else self.count & ~1


class Tile:
    def __init__(self, stepping="a0"):
        self.stepping = stepping
        self.store = [[None] * NUM_SG for _ in range(NUM_PE)]
        self.regs = [[None, None] for _ in range(NUM_PE)]
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.host_rx = [[] for _ in range(NUM_BANKS)]
        self.host_packets = [[] for _ in range(NUM_BANKS)]
        self.core_reset()
        self.op_total = 0

    # resets

    def core_reset(self):
        for bank in self.banks:
            bank.clear()
        self.sg_valid = [False] * NUM_SG
        self.sg_in = [0] * NUM_SG
        self.sg_out = [0] * NUM_SG
        self.running = False
        self.ops = 0
        self.dropped = 0
        self.sticky = False
        self.cur_id = 0
        self.ops_since_clear = 0
        self.grants = []

    # inbound packets

    def packet(self, beats, settle=True):
        kind = beats[0] >> 60 & 15
        if kind == PKT_CONFIG:
            for beat in beats[1:]:
                self.config_write(beat)
        elif kind == PKT_DESC:
            for beat in beats[1:]:
                self.desc_write(beat)
        elif kind == PKT_DATA:
            self.data_packet(beats)
        elif kind == PKT_CTRL:
            self.ctrl(beats[0])
        if settle:
            self.settle()

    def config_write(self, beat):
        pe = beat >> 56 & 7
        target = beat >> 52 & 15
        if target == 0:
            self.store[pe][beat >> 48 & 7] = beat & 0xFFFFFFFFFFFF
        elif target in (1, 2):
            self.regs[pe][target - 1] = beat & 0xFFFF

    def desc_write(self, beat):
        kind = beat >> 60 & 15
        if kind == 0:
            self.banks[beat >> 56 & 15].reopen(beat & 3, beat >> 2 & 3, beat >> 4 & 0x1FF, beat >> 13 & 0x7F)
        elif kind == 1:
            sg = beat >> 56 & 7
            self.sg_in[sg] = beat & 0xFFFF
            self.sg_out[sg] = beat >> 16 & 0xFFFF
            self.sg_valid[sg] = bool(beat >> 32 & 1)

    def data_packet(self, beats):
        head = beats[0]
        mask = head & 0xFFFF
        n = head >> 16 & 0x3FF
        close = head >> 26 & 1
        elements = []
        for beat in beats[1:]:
            for j in range(4):
                elements.append(beat >> (16 * j) & 0xFFFF)
        elements = elements[:n]
        targets = [b for b in banks_of(mask) if self.banks[b].valid and self.banks[b].writer == PORT_HOST]
        dropped_words = set()
        dropping_columns = set()
        for b in targets:
            bank = self.banks[b]
            pending = []
            for i, value in enumerate(elements):
                if bank.closed or bank.count + len(pending) >= BANK_ELEMS:
                    dropped_words.add(i // 2)
                    dropping_columns.add(b // 4)
                else:
                    pending.append(value)
            bank.elements.extend(pending)
        # the drop counter counts cycles; the words reach each column one cycle after the previous column
        if len(dropping_columns) > 1:
            raise MappingError("drops in several columns in one packet make the drop counter timing dependent")
        self.drop(len(dropped_words))
        if close:
            for b in targets:
                self.banks[b].closed = True

    def drop(self, cycles):
        if cycles:
            self.dropped = min(self.dropped + cycles, 0xFFFF)
            self.sticky = True

    def ctrl(self, head):
        op = head >> 56 & 15
        if op == CTRL_START:
            self.running = True
        elif op == CTRL_STOP:
            self.running = False
        elif op == CTRL_CLOSE:
            for b in banks_of(head & 0xFFFF):
                self.banks[b].closed = True
        elif op == CTRL_CLEAR:
            self.ops = 0
            self.dropped = 0
            self.ops_since_clear = 0

    # scheduler

    def ready(self, sg):
        if not (self.running and self.sg_valid[sg] and self.sg_in[sg]):
            return False
        if not all(self.banks[b].has_data() for b in banks_of(self.sg_in[sg])):
            return False
        return all(self.banks[b].has_room() for b in banks_of(self.sg_out[sg]))

    def ready_vector(self):
        return sum(1 << s for s in range(NUM_SG) if self.ready(s))

    def pick(self):
        ready = [s for s in range(NUM_SG) if self.ready(s)]
        if not ready:
            return None
        if self.stepping == "b0" and self.cur_id in ready:
            return self.cur_id
        return ready[0]

    def check_inputs(self):
        """A bank with data that two valid subgraphs read, or that a valid subgraph reads while no PE lane is its
        reader, is consumed in an order that depends on timing. Cases must not set that up."""
        owner = {}
        for sg in range(NUM_SG):
            if not self.sg_valid[sg]:
                continue
            for b in banks_of(self.sg_in[sg]):
                bank = self.banks[b]
                if not bank.valid or not bank.count:
                    continue
                if bank.reader not in (PORT_TOP, PORT_BOT):
                    raise MappingError(f"subgraph {sg} reads bank {b}, whose reader is not a PE")
                if b in owner:
                    raise MappingError(f"subgraphs {owner[b]} and {sg} both read bank {b}")
                owner[b] = sg

    def settle(self):
        self.check_inputs()
        while True:
            self.drain()
            sg = self.pick() if self.running else None
            if sg is None:
                return
            self.grant(sg)

    def drain(self):
        for b, bank in enumerate(self.banks):
            if not bank.valid or bank.reader != PORT_HOST:
                continue
            while True:
                avail = bank.in_sram()
                if bank.closed:
                    if not avail:
                        break
                    k = min(DRAIN_MAX, avail)
                else:
                    # an open queue keeps at least one element back for the last flag of a later close
                    if avail < DRAIN_MAX or bank.count < DRAIN_MAX + 1:
                        break
                    k = DRAIN_MAX
                values = [bank.elements.popleft() for _ in range(k)]
                last = bank.closed and bank.count == 0
                self.host_rx[b].extend((value, last and i == k - 1) for i, value in enumerate(values))
                self.host_packets[b].append(k)

    # subgraph evaluation

    def graph(self, sg):
        """Active PEs of a subgraph, their input producers and a dataflow order."""
        entries = {}
        for p in range(NUM_PE):
            value = self.store[p][sg]
            if value is None:
                raise MappingError(f"subgraph {sg}: PE {p} entry never written")
            e = Entry(value)
            if e.active(p // 4):
                entries[p] = e
        lane_bank = {}
        for p, e in entries.items():
            row, col = divmod(p, 4)
            for src in e.inputs():
                if src == SRC_BANK:
                    found = [bank_index(col, k) for k in range(4)
                             if self.sg_in[sg] >> bank_index(col, k) & 1
                             and self.banks[bank_index(col, k)].reader == row + 1]
                    if len(found) != 1:
                        raise MappingError(f"subgraph {sg}: PE {p} bank input finds banks {found}")
                    lane_bank[p] = found[0]
        for b in banks_of(self.sg_in[sg]):
            reader = self.banks[b].reader
            if reader not in (PORT_TOP, PORT_BOT):
                raise MappingError(f"subgraph {sg}: input bank {b} has no PE reader")
            p = pe_index(reader - 1, b // 4)
            if lane_bank.get(p) != b:
                raise MappingError(f"subgraph {sg}: input bank {b} not read by PE {p}")
        producer = {}
        for p, e in entries.items():
            row, col = divmod(p, 4)
            for src in e.inputs():
                if src == SRC_VERT:
                    q, port = pe_index(1 - row, col), "vert"
                elif src == SRC_WEST:
                    q, port = (pe_index(row, col - 1), "east") if col > 0 else (None, None)
                elif src == SRC_EAST:
                    q, port = (pe_index(row, col + 1), "west") if col < 3 else (None, None)
                else:
                    continue
                if q is None or q not in entries or entries[q].out[port] == OUT_NONE:
                    raise MappingError(f"subgraph {sg}: PE {p} input {src} has no producer")
                producer[(p, src)] = (q, port)
        for p, e in entries.items():
            row, col = divmod(p, 4)
            for port, sel in e.out.items():
                if sel == OUT_NONE:
                    continue
                if sel == 3:
                    raise MappingError(f"subgraph {sg}: PE {p} output select 3")
                if port == "bank":
                    targets = [bank_index(col, e.k)] + ([bank_index(col, e.k ^ 1)] if e.steer else [])
                    for b in targets:
                        if self.banks[b].writer != row + 1 or not self.sg_out[sg] >> b & 1:
                            raise MappingError(f"subgraph {sg}: PE {p} writes bank {b} it does not own")
                    continue
                if port == "vert":
                    q, src = pe_index(1 - row, col), SRC_VERT
                elif port == "east":
                    q, src = (pe_index(row, col + 1), SRC_WEST) if col < 3 else (None, None)
                else:
                    q, src = (pe_index(row, col - 1), SRC_EAST) if col > 0 else (None, None)
                if q is None or q not in entries or src not in entries[q].inputs():
                    raise MappingError(f"subgraph {sg}: PE {p} output {port} has no consumer")
            if e.op == OP_MAC and e.wreg not in (WREG_R0, WREG_R1):
                raise MappingError(f"subgraph {sg}: PE {p} MAC without register")
            if e.wreg == 3:
                raise MappingError(f"subgraph {sg}: PE {p} wreg 3")
        order = []
        placed = set()
        while len(order) < len(entries):
            progress = False
            for p in sorted(entries):
                if p in placed:
                    continue
                needs = [producer[(p, s)][0] for s in entries[p].inputs() if s != SRC_BANK]
                if all(q in placed for q in needs):
                    order.append(p)
                    placed.add(p)
                    progress = True
            if not progress:
                raise MappingError(f"subgraph {sg}: cycle among PEs")
        return entries, lane_bank, producer, order

    def grant(self, sg):
        entries, lane_bank, producer, order = self.graph(sg)
        lengths = {}
        for b in banks_of(self.sg_in[sg]):
            bank = self.banks[b]
            lengths[b] = min(QUANTUM, bank.count) if bank.closed else QUANTUM
        if len(set(lengths.values())) != 1:
            raise MappingError(f"subgraph {sg}: unequal quantum lengths {lengths}")
        q = next(iter(lengths.values()))
        streams = {}
        for b in lengths:
            bank = self.banks[b]
            values = [bank.elements.popleft() for _ in range(q)]
            last = bank.closed and bank.count == 0
            streams[b] = (values, last)
        final = any(last for _, last in streams.values())
        writes = {b: 0 for b in banks_of(self.sg_out[sg])}
        closes = set()
        dropping = set()
        dropped = 0
        for i in range(q):
            is_last = final and i == q - 1
            outputs = {}
            for p in order:
                e = entries[p]
                row, col = divmod(p, 4)
                regs = self.regs[p]

                def operand(src):
                    if src == SRC_BANK:
                        return streams[lane_bank[p]][0][i]
                    if src in (SRC_VERT, SRC_WEST, SRC_EAST):
                        return outputs[producer[(p, src)]]
                    if src in (SRC_R0, SRC_R1):
                        value = regs[src - SRC_R0]
                        if value is None:
                            raise MappingError(f"subgraph {sg}: PE {p} reads a register never written")
                        return value
                    if src == SRC_IMM:
                        return e.imm
                    return 0

                a = operand(e.a)
                b = operand(e.b)
                acc = 0
                if e.op == OP_MAC:
                    acc = regs[e.wreg - 1]
                    if acc is None:
                        raise MappingError(f"subgraph {sg}: PE {p} MAC into a register never written")
                result = compute(e.op, a, b, acc)
                if e.op == OP_MAC:
                    regs[e.wreg - 1] = result
                elif e.wreg in (WREG_R0, WREG_R1):
                    regs[e.wreg - 1] = b if e.wsrc else result
                for port in ("vert", "west", "east"):
                    if e.out[port] != OUT_NONE:
                        outputs[(p, port)] = result if e.out[port] == OUT_RESULT else a
                if e.out["bank"] != OUT_NONE:
                    value = result if e.out["bank"] == OUT_RESULT else a
                    target = bank_index(col, e.k)
                    if e.steer and not result & 1:
                        target = bank_index(col, e.k ^ 1)
                    bank = self.banks[target]
                    if bank.closed:
                        # dropped and counted, one drop cycle per firing
                        dropping.add(p)
                        dropped += 1
                        continue
                    if bank.count >= BANK_ELEMS:
                        raise MappingError(f"subgraph {sg}: PE {p} write to full bank {target} would wait")
                    bank.elements.append(value)
                    writes[target] += 1
                    if is_last:
                        closes.add(bank_index(col, e.k))
                        if e.steer:
                            closes.add(bank_index(col, e.k ^ 1))
        for b, n in writes.items():
            if n > self.banks[b].wpq:
                raise MappingError(f"subgraph {sg}: {n} writes to bank {b} exceed wpq {self.banks[b].wpq}")
        for b in closes:
            self.banks[b].closed = True
        if len(dropping) > 1:
            raise MappingError(f"subgraph {sg}: PEs {sorted(dropping)} write closed banks, so drops may share cycles")
        self.drop(dropped)
        fired = q * len(entries)
        self.ops = (self.ops + fired) & 0xFFFFFFFF
        self.ops_since_clear += fired
        self.op_total += fired
        self.cur_id = sg
        self.grants.append((sg, q))

    # status

    def status(self):
        """Expected status beats and their compare masks."""
        data = [header(PKT_STATUS), 0, 0, 0, 0, 0, 0]
        mask = [(1 << 64) - 1] * 7
        for b, bank in enumerate(self.banks):
            beat, j = 1 + b // 4, b % 4
            field = bank.count | bank.closed << 10 | (bank.count == BANK_ELEMS) << 11
            field |= bank.has_data() << 12 | bank.has_room() << 13
            data[beat] |= field << (16 * j)
        data[5] = self.ops & 0xFFFFFFFF
        mask[5] = 0xFFFFFFFF
        data[6] = self.ready_vector() | self.cur_id << 8 | self.running << 11 | self.dropped << 16
        sticky = self.sticky
        self.sticky = False
        return data, mask, sticky
