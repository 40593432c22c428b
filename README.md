# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![route_11's final A0 database: column registers and SRAM macros, clock trunk and tree](runs/route_11.png)

**Release 1.0.** Release 1.0 of `cgra_tile`, steppings A0 and B0, was declared in commit 0db99ec. Its release run
is route_11 (runs/route_11.rst): one `make signoff FLOW_THREADS=12` of 0db99ec in a clean clone with an empty build
folder, 4 hours 10 minutes. It ran A0 from synthesis to GDS, the ECO stage and the views, then `signoff run` in both
modes and our own checks, then B0's ECO, checks, own simulations, views and sign-off. The figures below are route_11's.
0db99ec's own README gave route_10's figures, expected to repeat because no file that builds the layout had changed
since ce6fa1b. route_11 repeated them through the tree but not from the global route on (A0 setup +5.8 ps against
+11.9), so this README replaces them with route_11's. Later commits change only documents and run records.

Inside that one `make signoff`:
- A0: **SIGNOFF PASS** (28 groups). Zero router violations; setup +5.8 ps and hold +1.3 ps at the worst corner; no
  slew or capacitance miss; no DRC, LVS or routing error; no clock pin over 60 ps at TT.
- B0: **SIGNOFF PASS** (29 groups). Built by make on route_11's A0 final database from 22 placed spares (one flop) and
  routed to zero violations. No cell was added, removed, moved or swapped, and its 17 base layers equal A0's by
  KLayout XOR. Setup +2.1 ps, hold +0.5 ps at FF.

`signoff run --release` at 0db99ec on the same two databases, after the run: **SIGNOFF PASS** for A0 (28 groups)
and for B0 (29 groups), `"release": true`, with the same slack.

What stays open in release 1.0:
- Our own clock check's skew (42.8 ps against 30) and insertion (430.4 ps against 350) on clk_core at SS. Four
  tree attempts have not met them, and they stand in signoff/pending. `make signoff` therefore ends with an error at
  check-clock, its only failing step.
- The items under Open items below.

## RTL freeze

The RTL is frozen at commit 8574448, the RTL of place_05 and of every later run. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Test

    make ci

This is what CI runs (`.ci/run`, which first installs the packages it uses). It runs `signoff` on the lock, the
design description, the testbench, the mutants and coverage, then the flow through global placement with its own checks,
`signoff --early` on the placed database, and our floorplan and scan check on a good database and on eight bad inputs.

Other targets: `make sim` (every testbench run), `make model` (the Murphi models, outside CI, needs the apt package
rumur), `make place` (synthesis to detailed placement), `make scan-sim` (a shift through all nine scan chains),
`make check-clock` (skew, insertion and stream registers of a database with its tree), `make sim-b0` (every A0 run
that B0 keeps and the B0 run on the patched RTL), `make b0` (the B0 ECO on A0's final database, its checks, views and
sign-off), and `make signoff` (every A0 stage from a clean checkout to GDS, the ECO stage and the views, the full
`signoff run` and our own checks, then `make b0`; 4.2 hours on 12 threads in route_11, A0 and B0 included, and it
runs outside CI; run it alone on the machine, since a detailed route takes about 34 GB). `make signoff` ends with an
error while any sign-off or own check fails: in route_11 that was check-clock's skew and insertion alone.

## Targets and results

Every figure comes from route_11: `make signoff FLOW_THREADS=12` at 0db99ec, the release commit, in a clean clone
(RTL of 8574448). The judges are `signoff run` in both modes and our own checks in that run (runs/route_11.rst). "A0"
is `signoff/cgra_tile.toml` on A0's final database, "B0" is `signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | A0, route_11 | B0, route_11 | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +5.8 ps in both modes (column 2's PE to column 1's) | +2.1 ps in both modes (the same path) | met |
| clk_noc 1.1 GHz, same conditions | met in both modes (+63.2 ps in the flow's report) | met (+63.0 ps in the flow's report) | met |
| hold at every corner, 8 ps uncertainty | +1.3 ps at FF, +7.3 ps at TT, +10.7 ps at SS, both modes, shift paths included | +0.5 ps at FF, +6.4 ps at TT, +10.7 ps at SS, both modes | met (thin at FF) |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | sdc and constrained pass; port skew 26.0 ps on clk_noc at SS (limit 45.5) | sdc and constrained pass; port skew 26.0 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um (33,508 um2), 50.3% at the floorplan | A0's outline, pins and cells (check-b0, frozen) | met |
| signals on M1 to M7 | no net above M7; 544,432 um of wire | no net above M7; 545,108 um of wire | met |
| routing, DRC, LVS | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,303 markers in the rules that stock blocks break too, not judged); LVS by traced metal: 0 shorts, 0 of 96,669 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,336 markers, not judged); LVS: 0 shorts, 0 of 96,689 nets open | met |
| slew and capacitance (Liberty) | 0 pins over at SS, TT and FF (worst slew 275.8 ps at SS against 320) | 0 pins over at SS, TT and FF (worst slew 275.8 ps at SS) | met |
| clock-pin slew 60 ps at TT (sign-off) | 0 of 14,643 pins over, worst 40.4 ps | 0 of 14,643 pins over, worst 40.4 ps | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 42.8 ps and 430.4 ps on clk_core (check-clock) | 44.0 ps and 433.9 ps on clk_core (check-clock on B0's database, runs/b0_clock_01.rst) | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 14.5 ps at SS, 13.2 ps at FF (check-clock) | 14.4 ps at SS, 13.2 ps at FF (check-clock on B0's database) | met |
| static IR drop 3% per rail | 2.27% on VSS (14.3 mV), 1.97% on VDD, feed points at a 40 um bump pitch | 2.27% on VSS, 1.97% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 89.03 mW, of which signoff puts 69.3 mW in the 16 SRAM macros (typical-only model) | 89.04 mW | estimate |
| SLVT at most 35% of cells | 0.1% (130 cells) (check-vt) | A0's cells (no cell swapped) | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.046% unused (2,166 of 105,857; 2.018% after 30 gates), farthest logic 24.8 um (check-floorplan) | 2.03% free after B0's 22 (2,144), 24.8 um (check-b0) | met |
| about 50,000 placed cells | 77,119 synthesized, 105,857 instances placed with taps, spares, tree and repair buffers | 77,238 synthesized (B0 RTL) | over the plan's estimate, within the ceiling of 100,000 synthesized cells |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208, with the B0 run keep_sticky and every A0 run that B0 keeps | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 (default draw) | 27 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.02% of branches | 99.52% of lines, 99.03% of branches | met |
| gate-level runs of the synthesized and final netlists | every bench run passes from four initial states (22 of 22 items) | 24 of 24 items pass | met |
| no control output unknown after reset | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists (make b0-own inside make b0) | met |
| scan shift through every chain | pass, 9 chains (8 x 1,739 to 1,740 flops, 1 x 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist (make b0-own) | met |
| B0 change in at most 30 gates, from placed spares; base layers equal | | 22 spares (1 flop); 0 cells added, removed, moved or swapped; XOR of 17 base layers against A0's GDS passes; check-b0-bad fails a moved and a swapped cell | met |
| hand-off views | GDS, netlist, LEF, SPEF, SS/TT/FF Liberty (one session each), func and shift SDC; views check passes | the same set; views check passes | met |

## Tools

The project needs `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in
place. The layout pictures of `make place` and `make signoff` need `xvfb-run` (Debian package xvfb, which
`.ci/run` installs; on a new machine `make signoff` stopped without it in route_05). `make model` needs rumur.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| tb/, tests/ | the top-level testbench, generated cases (`model/gen_cases.py`), the scan shift bench |
| model/ | the Python reference model and the case generator |
| proto/ | Murphi models of grant-order switching and of the queue and grant protocol |
| constraints/ | SDC for the functional and scan shift modes |
| flow/, mk/ | our Tcl flow, driven by make |
| scripts/ | own checks: floorplan and scan targets, clock skew and insertion, SLVT share, reset simulation, scan shift netlist |
| signoff/ | sign-off configuration, the locked limits and the pending misses |
| eco/ | the B0 change as a patch to the RTL |
| doc/ | specification, interface, integration notes, design review, models, verification |
| runs/ | the run table, one record for each run that decided something, layout pictures and `signoff.csv` |

## Release 1.1 in progress

Release 1.1 recovers power and area in A0's implementation with the RTL unchanged. It is not declared: no
`make signoff` of one commit has run with its flow. What has landed since release 1.0:
- The tree stage balances at the highest early node, sizes the clock buffers for their loads and uses no dummy
  loads, and stitches the scan chains again in clock-tree order (runs/cts_09.rst).
- The ECO stage repairs hold to a 5 ps margin at SS, TT and FF, and a leakage recovery stage swaps SL to L and L to
  R where setup keeps 10 ps (runs/eco_02.rst, measured on route_11's database only).
- Mirroring moved into the global route's session, after which the tree stage repeats (runs/repeat_01.rst).
- `make b0` runs check-clock on B0 (runs/b0_clock_01.rst), and the specification states a reset of one domain alone,
  with a new reset case in `core_reset`.

The first routed run of the new tree, route_12 (runs/route_12.rst, A0 only, flow of d8704b7 with release 1.0's
ECO), against route_11, by sign-off:

| figure | release 1.0 (route_11) | route_12 |
|---|---|---|
| power outside the macros (target 16.8 mW) | 19.78 mW | 17.30 mW |
| clock network power | 7.80 mW | 5.41 mW |
| cell area | 13,748 um2 | 12,331 um2 |
| hold buffers | 9,509 | 1,565 after the global route |
| setup at SS / hold at FF | +5.8 / +1.3 ps | +3.5 / +1.2 ps |
| global route / detailed route | 58.4 / 83.5 min (12 threads) | 14.0 / 99.4 min (10 threads, shared machine) |
| sign-off | PASS | FAIL: power goal, one M4 fault (net9287 at VSS), record |

The power goal stands in signoff/pending until a run with the leakage stage meets it.

## Open items

- Clock skew and insertion. On route_11, 42.8 ps and 430.4 ps on clk_core at SS against the plan's 30
  and 350 ps (check-clock), after four different trees (signoff/pending gives each with its figure). The units'
  median arrivals lie within 8.7 ps and 99% of the clock pins within 34.4 ps, so the skew miss is in the tails of
  single leaves; the insertion has about 11 stages from the west pin. B0 keeps A0's tree, and its new wires beside
  clock nets add 2.0 to 5.6 ps at every clk_core pin (44.0 and 433.9 ps, runs/b0_clock_01.rst).
- Thin margins. A0's hold at FF is +1.3 ps and B0's +0.5 ps, both on the scan path from
  `u_scheduler.g_stage[3].out_bits[13]` to `u_scheduler.ready[0]`; B0's setup at SS is +2.1 ps, on A0's worst path
  (A0: +5.8 ps). route_10, from the same flow files on another machine, gave A0 +0.25 ps of hold at FF on another
  path and +11.9 ps of setup: from the global route on, the two runs are not bit for bit the same, and why was not
  found (runs/route_11.rst).
- The route stage does not restart from a saved pass. On route_11 the global route took 58.4 minutes and the
  detailed route 83.5 minutes.
- The tile is larger than planned: 77,119 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: on the default draw, two of the thirty and two of the twenty control-logic mutants survive since the
  third reset of the `core_reset` run caught the strip bus that keeps its strobes through a core reset (route_11
  had three and two). Every survivor counts as not caught. Sign-off's equivalence proof did not finish for three of
  them (the bank read hazard compare, a bank select bit of `col_port` and the write buffer's head valid bit). For
  the fourth (the reset value of a bank's SRAM write enable) it found a difference, and its check that the
  difference stays on the pins of an idle SRAM did not finish. doc/verification.rst lists them with the reasons
  found.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates. Sign-off's instance table for route_09's 89.09 mW sums to 65.1 mW, 45.3 of it in
  the 16 macros; the other 24.0 mW equal the limits' `power.macro_mw` of 1.5 mW for each macro.
