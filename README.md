# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is to be a metal-only respin of A0's routed
database with two small scheduler and status changes made from placed spare cells.

![routed tile](runs/route_02.png)

**Status: not signed off, no release.** Stepping A0 reached a routed GDS and a full `signoff run` once (run
route_02, detailed route stopped after two passes); its misses are in `signoff/pending` and under "Open items".
route_03 to route_05 were builds by `make signoff` from clean checkouts that did not reach GDS: route_03's router
needed about two hours a pass on the old machine, route_04 was lost with its machine, and route_05's router stalled
at 99 violations. route_06 found why: 105 of its 121 violations after pass 5 were rect-only markers at the vias of
the double-width clock trunk, which no router pass can repair; the trunk rule now doubles only the spacing
(78cc5da). route_06 also fixed the outline at the 408.24 x 82.08 um of RTL freeze (0d430a0): the floorplan had
derived it again at 410.40 um from the grown netlist, outside the locked die area. route_07, `make signoff` from a
clean clone of f17cf88, routed the tile to **zero router violations** in five passes (75.8 minutes for the stage, a
35.1 GB peak, 12 threads), with setup +12.3 ps (clk_core) and +48.9 ps (clk_noc) at SS on the extracted route and
hold -0.7 ps at FF before the ECO stage. Its ECO stage did not finish: the incremental route costs about as much as
the full one however few nets it takes up (3,776 hold buffers at a 10 ps margin, then 245 at the ECO's own 3 ps
margin of 1889404), and each attempt stopped in its third pass with DRT-1231 on register pins that the repair had not
touched, so route_07 reached no final database, GDS, views or sign-off. B0 is built by `make b0` on A0's final database and has so far run only on
a development copy of route_02's database.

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
`signoff run` and our own checks, then `make b0`; it takes hours and runs outside CI).

## Targets and results

Figures from the runs named in runs/. "route_02" is the first routed pass (place_05 database, RTL of 8574448, flow of
034d8bc), judged by `signoff run` in both modes (SIGNOFF FAIL, every failing item in `signoff/pending`); the own
checks ran on its final database. Bench figures come from the same sign-off run.

| target (specification) | measured | run | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +9.7 ps, both modes | route_02, sign-off | met |
| clk_noc 1.1 GHz, same conditions | met in both modes (+43.3 ps in the flow's report) | route_02 | met |
| hold at FF, 8 ps uncertainty | -9.6 ps at FF (89 of 30,120 endpoints), -3.6 ps at SS | route_02, sign-off | missed; ECO stage not run |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | sdc and constrained pass; port registers 33.7 ps of port skew, passing | route_02, sign-off | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um (33,508 um2), 50.0% at the floorplan | place_05; doc/specification.rst | met |
| signals on M1 to M7 | no net above M7 | route_02, sign-off routing | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 61.5 ps and 533.9 ps on the extracted route; 31.2 ps skew at the tree. route_07's routed database before the ECO: 48.4 ps and 435.5 ps | route_02, check-clock; cts_04; route_07, check_clock.tcl on 5_route.odb at f17cf88 | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 24.2 ps at SS, 32.4 ps at FF (route_02); 12.0 ps at SS, 10.4 ps at FF on route_07's routed database before the ECO | route_02, check-clock; route_07, check_clock.tcl on 5_route.odb | missed at FF on the last judged database; met on route_07's route |
| static IR drop 3% per rail | 2.01% (12.7 mV), feed points at a 40 um bump pitch | route_02, sign-off ir | met |
| SLVT at most 35% of cells | 0.0% (24 of 91,968 cells) | route_02, check-vt | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.185% unused spares (2.155% after B0's 30 gates), farthest logic 24.7 um | route_02, check-floorplan of c2f5611 | met |
| about 50,000 placed cells | 75,586 synthesized, 91,968 placed | route_02, sign-off | over the plan's estimate, within the ceiling of 100,000 |
| sustained workload at least 6.0 ops/cycle | 6.208 | route_02, sign-off bench and goals | met |
| routing, DRC, LVS | 2,574 router violations, 35 deck errors, 114 shorted net groups (route_02); 0 router violations after route_07's route stage, not yet judged by signoff | route_02, sign-off; route_07 router log | missed on the last judged database |
| slew | 112 pins over 320 ps at SS; 45 clock pins over 60 ps at TT | route_02, sign-off | missed |
| B0 change in at most 30 gates, from placed spares | 23 spares, no cell added, moved or removed; base layers equal to A0's (KLayout XOR) | make b0 on a development copy of route_02's database, router skipped | met on the copy; not built on a clean A0 |
| B0 sustained workload at least 6.0 ops/cycle | 6.208, and every A0 run that B0 keeps | make sim-b0; B0 sign-off bench on 6ee15bb | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 (default draw); 27 of 30, 19 of 20 (seed 2) | signoff --only mutants on fef2d9c | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.02% of branches | route_02, sign-off | met |
| no control output unknown after reset | pass on the synthesized and on the final netlist | reset-x, reset-x-placed on route_02 | met |
| scan shift through every chain | pass, 9 chains of the final netlist | scan-sim on route_02 | met |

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
| signoff/ | sign-off configuration and the locked limits |
| eco/ | the B0 change as a patch to the RTL |
| doc/ | specification, interface, integration notes, design review, models, verification |
| runs/ | the run table and one record for each run that decided something |

## Open items

- Detailed route and ECO. route_07 routed to zero router violations (runs/route_07.rst). Each attempt of its ECO
  route stopped on a pin without an access point (DRT-1231), on nets that the repair had not touched. The cause was
  not found, and each attempt costs a full route. Hold should be settled before the detailed route, and the ECO should
  skip its router when the repair changes no net. Until a final database is judged, route_02's figures below
  stand.
- Repeatability. The tree stage's `optimize_mirroring` gave three different databases from the same input
  (runs/route_06.rst), so the flow does not repeat exactly from the tree stage on.
  route_02's router was stopped after two passes and left 2,574 violations, 35 DRC errors and 114
  LVS shorts. route_03, the first `make signoff` from a clean checkout, barred AO221x1 and AO32x1 and moved the pins
  to M4. After three passes 2,267 markers were left: the pin shorts are gone, but AO221x2 took AO221x1's place under
  1,051 of them, and 239 M3 spacing markers lie in the via-stack columns under the M5 straps. A pass takes one to two
  hours on 8 threads, so route_03 reached no GDS or sign-off. The flow now bars AO221x2 too; route_04's first
  pass took 62.8 minutes on 12 threads at a 32.3 GB peak and left 20,510 violations, and its second pass was cut
  off with the machine. The detailed route stage does not yet restart from a saved pass: a stop loses the whole
  route. A probe on the flow scripts' gcd example (runs/route_05.rst) showed that the
  router continues to zero violations from a database saved after a pass, which the route stage can use to restart.
- Hold (-9.6 ps at FF on route_02) and slew (112 pins over 320 ps at SS) wait for the ECO stage on a clean route.
  Its repair alone, run on route_02's SPEF (eco_01), brought hold to +10.0 ps at FF with 4,087 buffers, which its
  incremental route has yet to take up.
  Slew at global route was not underestimated by the wire model (extraction gave 0.81 times the estimated
  capacitance) but by repair order, and slew is now repaired again after hold repair.
- Clock plan and clock-pin slew. The flow now builds the plan's trunks with a tap per column and leaf copies for
  far registers (cts_05, cts_07): 26.3 ps of skew and 407.4 ps of insertion at the tree, 61.5 ps and 446.1 ps on
  global-route parasitics, with 14 register clock pins over 60 ps at TT. route_02 used the stock tree (61.5 ps,
  533.9 ps extracted, 45 clock pins over 60 ps). Skew and insertion are still missed after three different trees
  and stay in `signoff/pending`.
- `make signoff` from a clean checkout has not yet reached GDS (route_03 got no further than the detailed route).
- B0's metal-only ECO has run only on a development copy of route_02's database with the router skipped, since that
  database still holds router violations. Its route, sign-off and views on a clean A0 database are open.
- The tile is larger than planned: 75,042 synthesized cells and 14,472 flops against the plan's 50,500 cells
  (doc/specification.rst gives the table by unit).
- Four control-logic mutants survive on the default draw; doc/verification.rst lists why each one is not caught.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
