# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![routed tile, route_10](runs/route_10.png)

**Release 1.0.** This is the release commit of `cgra_tile`, steppings A0 and B0. The figures below come from
route_10 (runs/route_10.rst): one `make signoff FLOW_THREADS=12` of ce6fa1b in a clean clone with an empty build
folder, A0 from synthesis to GDS, the ECO stage and the views, `signoff run` in both modes and our own checks, then
B0. Nothing that builds the layout changed after ce6fa1b. The release run, route_11, is a `make signoff
FLOW_THREADS=12` of the release commit in a clean clone with an empty build folder, and runs/route_11.rst records
it; until that record lands, the release's figures stand on route_10 alone.

On route_10's databases, `signoff run --release` at f814b4b gives **SIGNOFF PASS** for A0 (28 groups) and
**SIGNOFF PASS** for B0 (29 groups). route_10's own verdict was SIGNOFF FAIL on one item only: the pending row for
the clock slew at TT, which its own result (no clock pin over 60 ps; route_09: 14) had made stale, and which f814b4b
removed. A0: zero router violations, setup +11.9 ps and hold +0.25 ps at the worst corner, no slew or capacitance
miss, no DRC, LVS or routing error. B0: built by make on route_10's A0 final database from 22 placed spares (one
flop), routed to zero violations, no cell added, removed, moved or swapped, its 17 base layers equal to A0's by
KLayout XOR; setup +10.3 ps, hold +0.77 ps at FF.

What stands open in release 1.0: our own clock check's skew (44.1 ps against 30) and insertion (430.6 ps against
350) on clk_core at SS, in signoff/pending after four tree attempts, so `make signoff` ends with an error at
check-clock; and the items under Open items below.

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
`signoff run` and our own checks, then `make b0`; 3.3 hours on 12 threads in route_09, A0 and B0 included, and it
runs outside CI). `make signoff` ends with an error while any sign-off or own check fails: in route_10 it was
check-clock's skew and insertion, the stale pending row, and B0's ECO, killed for memory by a sign-off run beside it.

## Targets and results

A0's figures come from route_10: `make signoff FLOW_THREADS=12` at ce6fa1b in a clean clone (RTL of 8574448),
judged by `signoff run` in both modes and by our own checks in that run (runs/route_10.rst). B0's come from the same
run's B0 (`make b0` at ce6fa1b, restarted at its ECO after the kill) and from the sign-off of f814b4b on it. "A0" is
`signoff/cgra_tile.toml` on A0's final database, "B0" is `signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | A0, route_10 | B0, route_10 | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +11.9 ps in both modes (column 2's PE to column 1's) | +10.3 ps in both modes (the same path) | met |
| clk_noc 1.1 GHz, same conditions | met in both modes (+67.7 ps in the flow's report) | met (+67.7 ps in the flow's report) | met |
| hold at every corner, 8 ps uncertainty | +0.25 ps at FF, +7.0 ps at TT, +11.6 ps at SS, both modes, shift paths included | +0.77 ps at FF, +7.6 ps at TT, +11.4 ps at SS, both modes | met (A0's FF figure came from a reroute, runs/route_10.rst) |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | sdc and constrained pass; port skew 25.2 ps on clk_noc at SS (limit 45.5) | sdc and constrained pass; port skew 25.2 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um (33,508 um2), 50.3% at the floorplan | A0's outline, pins and cells (check-b0, frozen) | met |
| signals on M1 to M7 | no net above M7; 544,678 um of wire | no net above M7; 545,359 um of wire | met |
| routing, DRC, LVS | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,326 markers in 17 rules that stock blocks break too, not judged); LVS by traced metal: 0 shorts, 0 of 96,674 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,366 markers, not judged); LVS: 0 shorts, 0 of 96,694 nets open | met |
| slew and capacitance (Liberty) | 0 pins over at SS, TT and FF (worst slew 280.4 ps at SS against 320) | 0 pins over at SS, TT and FF (worst slew 280.4 ps at SS) | met |
| clock-pin slew 60 ps at TT (sign-off) | 0 of 14,643 pins over, worst 41.4 ps | 0 of 14,643 pins over, worst 41.4 ps (A0's tree) | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 44.1 ps and 430.6 ps on clk_core (check-clock) | A0's tree, unchanged by a metal-only respin | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 14.4 ps at SS, 12.4 ps at FF (check-clock) | A0's tree | met |
| static IR drop 3% per rail | 2.28% on VSS (14.4 mV), 1.96% on VDD, feed points at a 40 um bump pitch | 2.28% on VSS, 1.96% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 89.04 mW, of which signoff puts 69.3 mW in the 16 SRAM macros (typical-only model) | 89.05 mW | estimate |
| SLVT at most 35% of cells | 0.1% (122 cells) (check-vt) | A0's cells (no cell swapped) | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.046% unused (2,166 of 105,862; 2.018% after 30 gates), farthest logic 24.8 um (check-floorplan) | 2.03% free after B0's 22 (2,144), 24.8 um (check-b0) | met |
| about 50,000 placed cells | 77,119 synthesized, 105,862 instances placed with taps, spares, tree and repair buffers | 77,238 synthesized (B0 RTL) | over the plan's estimate, within the ceiling of 100,000 synthesized cells |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208, with the B0 run keep_sticky and every A0 run that B0 keeps | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 (default draw) | 27 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.02% of branches | 99.52% of lines, 99.03% of branches | met |
| gate-level runs of the synthesized and final netlists | every bench run passes from four initial states (22 of 22 items) | 24 of 24 items pass | met |
| no control output unknown after reset | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists of route_10 (make b0-own's steps, run after route_10; runs/route_10.rst) | met |
| scan shift through every chain | pass, 9 chains (8 x 1,739 to 1,740 flops, 1 x 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist of route_10 (make b0-own's steps) | met |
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

## Open items

- Clock skew and insertion (issue 8). On route_10, 44.1 ps and 430.6 ps on clk_core at SS against the plan's 30
  and 350 ps (check-clock), after four different trees (signoff/pending gives each with its figure). The units'
  median arrivals now lie within 9.3 ps and 99% of the clock pins within 32.2 ps, so the skew miss is in the
  tails of single leaves; the insertion has about 11 stages from the west pin. A0 and B0 share the tree.
- Release 1.0 (issue 9): declared in this commit on route_10's figures; its own `make signoff` from a clean
  checkout (route_11, about four hours, run alone on the machine: a sign-off run beside B0's ECO route took it past
  the memory in route_10) is recorded in runs/route_11.rst when it has finished.
- A0's hold at FF is +0.25 ps, on one scan path whose net the ECO rerouted; the ECO's repair reported no edit
  (runs/route_10.rst).
- The route stage does not restart from a saved pass. At 75 minutes (route_10) it fits a session.
- reset-x and scan-sim on B0's netlists ran after route_09 and route_10, not inside a `make signoff`; `make b0` runs
  them (b0-own) since ff5c8b7.
- The tile is larger than planned: 77,119 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: three of the thirty and two of the twenty control-logic mutants survive on the default draw (route_10's
  sign-off lists them); doc/verification.rst gives the reasons found for earlier survivors.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates. Sign-off's instance table for route_09's 89.09 mW sums to 65.1 mW, 45.3 of it in
  the 16 macros; the other 24.0 mW equal the limits' `power.macro_mw` of 1.5 mW for each macro.
