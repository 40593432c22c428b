#!/usr/bin/env python3
"""Probe, outside the build and CI: the rate of a FIR whose four multipliers are fed by forwarding operand A.

usage: python3 scripts/fir_forward_probe.py   (from the project's root, after make sim)

One subgraph: PE(0,c) MULH of the bank input (column 0) or the west input (columns 1 to 3) by a tap, result to
the vertical output and operand A east; PE(1,c) ADD of the vertical input and the west partial sum (zero in
column 0), result east, PE(1,3) writing bank 13, which the host reads. 512 elements are preloaded into bank 0 and
closed before START. The case is written with the case generator's model to build/fir_probe/tests/cases and run
on the bench binary of make sim; the status packet after the run gives the op and busy-cycle counters.
"""
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))
from cgra_model import *  # noqa: E402,F401,F403
from gen_cases import Run, pe, u16  # noqa: E402

taps = [9830, 13107, -6554, 3277]
run = Run("fir_forward", 1)
run.all_banks_idle()
run.banks({0: (PORT_HOST, PORT_TOP, 0, 0), 13: (PORT_BOT, PORT_HOST, 0, 64)})
subgraph = {pe(0, 0): entry(OP_MULH, SRC_BANK, SRC_IMM, vert=OUT_RESULT, east=OUT_OPA, imm=taps[0])}
for c in (1, 2, 3):
    subgraph[pe(0, c)] = entry(OP_MULH, SRC_WEST, SRC_IMM, vert=OUT_RESULT, east=OUT_OPA if c < 3 else OUT_NONE,
                               imm=taps[c])
subgraph[pe(1, 0)] = entry(OP_ADD, SRC_VERT, SRC_ZERO, east=OUT_RESULT)
for c in (1, 2):
    subgraph[pe(1, c)] = entry(OP_ADD, SRC_VERT, SRC_WEST, east=OUT_RESULT)
subgraph[pe(1, 3)] = entry(OP_ADD, SRC_VERT, SRC_WEST, bank=OUT_RESULT, k=1)
run.subgraph(0, subgraph, [0], [13])
run.data_packet([0], [u16(run.rng.randrange(-9000, 9000)) for _ in range(512)], close=True)
run.status()
run.start()
run.wait_all()
run.status()
run.end()

out = os.path.join(root, "build", "fir_probe")
run.write(os.path.join(out, "tests", "cases"))
binary = os.path.join(root, "build", "sim", "obj", "Vcgra_tile_tb")
if not os.path.exists(binary):
    sys.exit(f"fir_forward_probe: {binary} is missing; run make sim first")
log = subprocess.run([binary, "+test=fir_forward", "+period_ns=1", "+verbose"], cwd=out, capture_output=True,
                     text=True).stdout
lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
if not lines or lines[-1] != "BENCH PASS":
    sys.exit("fir_forward_probe: the run did not pass: " + (lines[-1] if lines else "no output"))
replies = re.findall(r"status reply .* ops (\d+) busy (\d+)", log)
if len(replies) != 2:
    sys.exit(f"fir_forward_probe: expected two status replies, found {len(replies)}")
ops, busy = (int(v) for v in replies[-1])
if ops != 4096 or busy == 0:
    sys.exit(f"fir_forward_probe: unexpected counters: ops {ops}, busy {busy}")
print(f"fir_forward: {ops} operations in {busy} busy cycles, {ops / busy:.2f} operations and "
      f"{512 / busy:.3f} elements a cycle")
