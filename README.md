# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![routed tile, route_09](runs/route_09.png)

**Status: A0 and B0 are not signed off, and there is no release 1.0.** route_09 (runs/route_09.rst) is one
`make signoff FLOW_THREADS=12` of one commit, 5fc15a4, in a clean clone with an empty build folder: A0 from
synthesis to GDS, the ECO stage and the views, `signoff run` in both modes and our own checks, then B0's ECO, checks,
views and sign-off, all by make in one pass. A0: zero router violations, setup +4.0 ps and hold +0.8 ps at the worst
corner, no slew or capacitance miss, no DRC, LVS or routing error, and **SIGNOFF OPEN** with 27 groups passed and
clocks open on its pending row. B0: built by make on route_09's A0 final database from 22 placed spares (one flop), routed to zero violations, no cell added, removed, moved or swapped, its 17 base layers equal to A0's by KLayout XOR; setup +4.2 ps, hold +0.8 ps, and **SIGNOFF OPEN** with 28 groups passed (frozen and record included) and clocks open on the same 14 pins, since a metal-only respin keeps A0's tree. The whole run took 3.3 hours (09:16:50 to 12:35:40).

What stands open, for both steppings: 14 clock pins over signoff's 60 ps clock-slew limit at TT (worst 68.0 ps), and
our own clock check's skew (86.0 ps against 30) and insertion (473.9 ps against 350) on clk_core. These rows stand
in signoff/pending after three tree attempts. `signoff run --release` admits nothing open, so release 1.0 is not
declared.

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
runs outside CI). `make signoff` ends with an error while any sign-off or own check fails: in route_09 it was
check-clock's skew and insertion.

## Targets and results

Every figure below comes from route_09: `make signoff FLOW_THREADS=12` at 5fc15a4 in a clean clone (RTL of
8574448), judged by `signoff run` in both modes and by our own checks in that run (runs/route_09.rst). A0's figures
equal route_08's, which ran its stages at three commits. "A0" is `signoff/cgra_tile.toml` on A0's final database,
"B0" is `signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | A0, route_09 | B0, route_09 | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +4.0 ps in both modes (column 1's PE to column 2's) | +4.2 ps in both modes (the same path) | met |
| clk_noc 1.1 GHz, same conditions | met in both modes (+29.0 ps in the flow's report) | met (+28.7 ps in the flow's report) | met |
| hold at every corner, 8 ps uncertainty | +0.8 ps at FF, +6.7 ps at TT, +12.6 ps at SS, both modes, shift paths included | +0.8 ps at FF, +6.7 ps at TT, +12.4 ps at SS, both modes | met |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | sdc and constrained pass; port skew 16.9 ps on clk_noc at SS (limit 45.5) | sdc and constrained pass; port skew 16.6 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um (33,508 um2), 50.3% at the floorplan | A0's outline, pins and cells (check-b0, frozen) | met |
| signals on M1 to M7 | no net above M7; 541,846 um of wire | no net above M7; 542,516 um of wire | met |
| routing, DRC, LVS | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,264 markers in 17 rules that stock blocks break too, not judged); LVS by traced metal: 0 shorts, 0 of 96,938 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (59,299 markers in the same 17 rules, not judged); LVS: 0 shorts, 0 of 96,958 nets open | met |
| slew and capacitance (Liberty) | 0 pins over at SS, TT and FF (worst slew 286.8 ps at SS against 320) | 0 pins over at SS, TT and FF (worst slew 286.9 ps at SS) | met |
| clock-pin slew 60 ps at TT (sign-off) | 14 of 14,643 pins over, worst 68.0 ps at `u_noc_tx.g_entry[6].word[14]` | the same 14 pins, worst 68.0 ps (A0's tree) | missed; in signoff/pending |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 86.0 ps and 473.9 ps on clk_core (check-clock) | A0's tree, unchanged by a metal-only respin | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 10.2 ps at SS, 9.0 ps at FF (check-clock) | A0's tree | met |
| static IR drop 3% per rail | 2.37% on VSS (14.9 mV), 1.91% on VDD, feed points at a 40 um bump pitch | 2.37% on VSS, 1.91% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 89.09 mW, of which signoff puts 69.3 mW in the 16 SRAM macros (typical-only model) | 89.09 mW | estimate |
| SLVT at most 35% of cells | 0.1% (74 cells) (check-vt) | A0's cells (no cell swapped) | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.041% unused (2,166 of 106,126; 2.013% after 30 gates), farthest logic 24.8 um (check-floorplan) | 2.02% free after B0's 22 (2,144), 24.8 um (check-b0) | met |
| about 50,000 placed cells | 77,119 synthesized, 106,126 instances placed with taps, spares, tree and repair buffers | 77,238 synthesized (B0 RTL) | over the plan's estimate, within the ceiling of 100,000 synthesized cells |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208, with the B0 run keep_sticky and every A0 run that B0 keeps | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 (default draw) | 27 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.02% of branches | 99.52% of lines, 99.03% of branches | met |
| gate-level runs of the synthesized and final netlists | every bench run passes from four initial states | 24 of 24 items pass | met |
| no control output unknown after reset | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists of route_09 (make b0-own's steps, run after route_09; runs/route_09.rst) | met |
| scan shift through every chain | pass, 9 chains (8 x 1,739 to 1,740 flops, 1 x 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist of route_09 (make b0-own's steps) | met |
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

- Clock tree (issue 8). Skew (86.0 ps) and insertion (473.9 ps) on clk_core at SS miss the plan's 30 and 350 ps
  after three different trees (signoff/pending), and 14 clock pins break signoff's 60 ps slew limit at TT, in A0
  and in B0, which keeps A0's tree. The latest and slowest pins are `u_noc_tx` entry registers at the east end,
  behind each entry's clock gate, three leaf-balancing buffers and a leaf whose wire to the worst pin takes 18.7 ps;
  that leaf stands 28 um from its registers, inside the 40 um bound of the leaf copies. cts_08, a probe of the tree
  stage that moves such leaves to their registers' centre, cut the register pins over 20 um from their leaf from
  545 to 118 and the tree's skew and insertion from 37.6 and 452.1 ps to 32.4 and 444.2 ps; routed in a probe (make route on
  route_09's placement), it left 0 clock pins over 60 ps at TT (worst 59.2 ps) by a TT-only timing session that
  reads route_09's 14 pins exactly as signoff does, with setup +11.9 ps and hold -0.5 ps at FF on the route's
  extraction. It is not in the flow yet and no `make signoff` has run with it.
- No release 1.0 (issue 9): `signoff run --release` admits nothing open, and clocks is open for both steppings.
- The route stage does not restart from a saved pass. At 67 minutes (route_09) it fits a session.
- reset-x and scan-sim on B0's netlists ran after route_09, not inside a `make signoff`; `make b0` runs them (b0-own) since
  the commit that added it.
- The tile is larger than planned: 77,119 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: three of the thirty and two of the twenty control-logic mutants survive on the default draw (route_09's
  sign-off lists them); doc/verification.rst gives the reasons found for earlier survivors.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates. Sign-off's instance table for the 89.09 mW sums to 65.1 mW, 45.3 of it in
  the 16 macros; the other 24.0 mW equal the limits' `power.macro_mw` of 1.5 mW for each macro.
