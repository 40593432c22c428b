# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![routed tile, route_08](runs/route_08.png)

**Status: A0 is not signed off, and there is no release.** route_08 (runs/route_08.rst) took A0 through every stage
to GDS and views: zero router violations, setup +4.0 ps and hold +0.8 ps at the worst corner by `signoff run`, no
slew or capacitance miss, and no DRC, LVS or routing error. `signoff run` in both modes at 043600e gives
**SIGNOFF OPEN**: 26 groups pass, and clocks is open on its pending row. What stands open: 14 clock pins over the
60 ps clock-slew limit at TT (signoff's clocks group), and our own clock check's skew (86.0 ps against 30) and
insertion (473.9 ps against 350) on clk_core. route_08 is also not one `make signoff` of one commit (see "Open
items").

B0 is built by `make b0` on A0's final database. On route_08's database the patch takes 22 spares and reroutes 58
nets. Its route met thousands of markers until drt_01 found them to come from the clock nets' non-default rules as
the router reads a routed database back; with the rules taken off first (833e259), B0 routed to zero violations in
11.9 minutes, with no cell added, removed, moved or swapped and its 17 base layers equal to A0's by KLayout XOR.
B0's `signoff run` in both modes (at 833e259, -j 12) ended SIGNOFF FAIL with 27 groups passed: clocks failed on
the same 14 clock pins as A0 (68.0 ps at TT; A0's tree, which a metal-only respin keeps; the row is now in
signoff/pending), and record found no B0 row in runs/signoff.csv, since no B0 run with `--record` was made. B0's
setup is +4.2 ps and hold +0.8 ps by that run, its bench 6.208 ops/cycle. B0's views and the bad-input checks of
check-b0 were not run in this session.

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
`signoff run` and our own checks, then `make b0`; A0's stages took about three hours on 12 threads in route_08,
and it runs outside CI).

## Targets and results

A0 figures come from route_08 (RTL of 8574448; global and detailed route by the flow of 31725f9; ECO, final
database, views and checks by 1d94bfd; runs/route_08.rst says how the stages were run), judged by `signoff run` in
both modes at 043600e and by our own checks. Bench figures come from the same sign-off run. B0 figures are given with
their own run.

| target (specification) | measured | run | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +4.0 ps in both modes (worst path from column 1's PE to column 2's) | route_08, sign-off | met |
| clk_noc 1.1 GHz, same conditions | met in both modes (+29.0 ps in the flow's report) | route_08, sign-off; flow report | met |
| hold at every corner, 8 ps uncertainty | +0.8 ps at FF, +6.7 ps at TT, +12.6 ps at SS, in both modes (shift paths included) | route_08, sign-off | met |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | sdc and constrained pass; port skew 16.9 ps on clk_noc at SS (limit 45.5) | route_08, sign-off | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um (33,508 um2), 50.3% at the floorplan, 58.2% placed | route_08, sign-off and check-floorplan | met |
| signals on M1 to M7 | no net above M7; 541,846 um of wire | route_08, sign-off routing | met |
| routing, DRC, LVS | 0 router violations, 0 opens, 0 shorts; 0 deck errors (59,264 markers in 17 rules that stock blocks break too, not judged); LVS by traced metal: 0 opens and 0 shorts of 96,938 nets | route_08, sign-off | met |
| slew and capacitance (Liberty) | 0 pins over at SS, TT and FF (worst slew 286.8 ps at SS against 320) | route_08, sign-off | met |
| clock-pin slew 60 ps at TT (sign-off) | 14 of 14,643 pins over, worst 68.0 ps at `u_noc_tx.g_entry[6].word[14]` | route_08, sign-off clocks | missed; in signoff/pending |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 86.0 ps and 473.9 ps on clk_core at SS (59.7 ps skew at FF) | route_08, check-clock on the final database | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 10.2 ps at SS, 9.0 ps at FF | route_08, check-clock | met |
| static IR drop 3% per rail | 2.37% on VSS (14.9 mV), 1.91% on VDD, feed points at a 40 um bump pitch | route_08, sign-off ir | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 89.1 mW, of which signoff puts 69.3 mW in the 16 SRAM macros (typical-only model) | route_08, sign-off power | estimate |
| SLVT at most 35% of cells | 0.1% (74 cells) | route_08, check-vt | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.041% unused spares (2,166 of 106,126 instances; 2.013% after B0's 30 gates), farthest logic 24.8 um | route_08, check-floorplan | met |
| about 50,000 placed cells | 77,119 synthesized, 106,126 instances placed with taps, spares, tree and repair buffers | route_08, sign-off and check-floorplan | over the plan's estimate, within the ceiling of 100,000 synthesized cells |
| sustained workload at least 6.0 ops/cycle | 6.208 | route_08, sign-off bench and goals | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 (default draw; the run lists its five survivors) | route_08, sign-off mutants | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.02% of branches | route_08, sign-off coverage | met |
| gate-level runs of the synthesized and final netlists | every bench run passes from four initial states | route_08, sign-off gatesim | met |
| no control output unknown after reset | pass on the synthesized netlist and on the final netlist | reset-x, reset-x-placed on route_08's final database | met |
| scan shift through every chain | pass, 9 chains (8 x 1,739 to 1,740 flops, 1 x 680) of the final netlist | scan-sim on route_08's final database | met |
| B0 change in at most 30 gates, from placed spares | 22 spares (1 flop), 0 cells added, removed, moved or swapped; 0 router violations; base layers equal to A0's (XOR of 17 layers); 2.02% free spares left | make b0-eco check-b0 at 833e259 on route_08's final database | met |
| B0 change, first build | 23 spares, no cell added, moved or removed; base layers equal to A0's (KLayout XOR) | make b0 on a development copy of route_02's database, router skipped | met on the copy |
| B0 sustained workload at least 6.0 ops/cycle | 6.208, and every A0 run that B0 keeps | make sim-b0; B0 sign-off bench on 6ee15bb | met |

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

- Clock tree. Skew (86.0 ps) and insertion (473.9 ps) on clk_core at SS miss the plan's 30 and 350 ps after three
  different trees (signoff/pending), and 14 clock pins break signoff's 60 ps slew limit at TT. On route_08 the
  latest register clock pins are the `u_noc_tx` entry registers at the east end, which also carry the worst clock
  slew: behind each entry's clock gate sit three leaf-balancing buffers and a leaf whose wire to the worst pin takes
  18.7 ps at SS. route_07's routed database had 48.4 ps of skew; what moved the east end from there to route_08 was
  not traced.
- route_08 is not one `make signoff` of one commit. Its first start at a6b635e was stopped in the detailed route;
  the second began at global route at 31725f9, and the ECO stage needed four attempts (1d94bfd is the one that
  stood). Pulling 2aea878 (the mirroring on one thread) into its clone wrote every stage's content stamp again, so
  the stages after the detailed route were run by make with `-o` on the earlier databases (runs/route_08.rst). The
  next `make signoff` from a clean checkout also runs placement and the tree with 2aea878 and is the first to
  show whether the flow now repeats exactly.
- The incremental detailed route on a routed database met about 2,000 markers in its first pass for 6 rerouted
  nets (route_08's A0 ECO) and 3,185 for 490 (route_07). The A0 ECO now avoids the router (threshold swaps only,
  hold buffers only below zero). B0's ECO must route the nets that its spares take, and on route_08's database
  its first pass stood at 1,254 markers at 50% and 2,054 at 60%, against 1,254 and 2,062 in route_07's A0 ECO
  route. drt_01 ran the same pass on route_08's routed database with no change at all and found 2,855 markers,
  metal spacing on M1 and M2, 2,848 of them on clock nets, most of which carry the tree builder's non-default rule:
  the markers come from the routed database as the router reads it back, not from any change. With every
  non-default rule taken off first, the same pass found 0 markers in 6 minutes; 833e259 does that before the ECO's
  and B0's route, and B0 then routed clean. The A0 ECO has not yet run its router with it.
- The route stage does not restart from a saved pass. At 84 minutes it fits a session.
- The tile is larger than planned: 77,119 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: three of the thirty and two of the twenty control-logic mutants survive on the default draw (route_08's
  sign-off lists them); doc/verification.rst gives the reasons found for earlier survivors.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates.
