# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![Release 1.1's final A0 database (route_14, drawn byte for byte as route_13's): column registers and SRAM macros, clock trunk and tree](runs/route_13.png)

**Release 1.1.** Release 1.1 of `cgra_tile`, steppings A0 and B0, is commit 84f792f: the RTL of 8574448 with a
lighter clock tree, scan chains stitched in clock-tree order, an ECO that aims at a hold margin and a leakage
recovery stage. Its release run is route_14 (runs/route_14.rst): `make signoff FLOW_THREADS=12` of 84f792f in a
clean clone with an empty build folder under /var/cache, one invocation, 20:56 on 2026-12-24 to 01:15 on 2026-12-25:
- A0: **SIGNOFF PASS** inside make, 28 groups passed, `goals` (power outside the macros 16.633 mW against 16.8)
  and `record` (against route_13's rows) included. Zero router violations, DRC and LVS clean, setup +3.6 ps at SS
  and hold +4.8 ps at FF in both modes, no slew or capacitance miss, no clock pin over 60 ps at TT.
- B0: **SIGNOFF PASS** inside make, 29 groups passed. Built by make on route_14's A0 final database from 22
  placed spares (one flop), zero router violations; no cell added, removed, moved or swapped, and its 17 base
  layers equal A0's by KLayout XOR. Setup +4.0 ps at SS, hold +4.8 ps at FF.
- Own checks: floorplan, SLVT share, reset-x on both netlists and scan shift through all nine chains pass on A0
  and on B0. check-clock fails on skew (48.1 ps against 30) and insertion (428.1 ps against 350), both in
  signoff/pending, so `make signoff` ends with an error from check-clock, as release 1.0's did.
- `signoff run --release` at 84f792f on route_14's two databases: **SIGNOFF PASS** for A0 (28 groups) and B0
  (29 groups), `"release": true`.

Commits after 84f792f change documents and records, add the comparison scripts `scripts/db_content.tcl`,
`scripts/gds_content.py`, `scripts/clock_units.py` and `scripts/eco_probe.tcl`, and change the ECO stage
(`flow/cgra_tile/eco.tcl`, runs/eco_03.rst), which is not in release 1.1 and has not been through a full build.

route_14 is also the repeat of route_13, an earlier build of the same flow files (dc8842d, finished at dd63e27 after
a fix of the picture script; 84f792f differs from them only in documents and records). Every stage gave
route_13's result: placement and tree byte for byte, the global, detailed and ECO routes, the leakage recovery and
the final database equal in their content dumps with every wire, the SPEF files equal but for their dates, the GDS
equal with its dates zeroed, and 94 of sign-off's 95 figures equal (the other is a run time); B0 likewise (99 of
100 figures, database, SPEF and GDS). So two runs of the
flow from one placed database give the same design; the database files differ only in object ids.

Release 1.1 against release 1.0, both by sign-off on their release runs:

| figure | release 1.0 (route_11) | release 1.1 (route_14, equal to route_13) |
|---|---|---|
| power outside the macros (goal 16.8 mW) | 19.77 mW | **16.63 mW** |
| of which clock network / sequential / combinational | 7.80 / 6.83 / 5.14 mW | 5.41 / 6.87 / 4.35 mW |
| total power on the workload at SS (macros estimated) | 89.03 mW | 85.90 mW |
| standard-cell leakage at SS | 1.35 mW | 0.73 mW |
| placed cell area (at most release 1.0's) | 13,748 um2 | 12,331 um2 |
| clock buffers on clk_core / dummy loads | 6,546 / 847 | 3,298 / 0 |
| hold buffers (HB cells in sign-off's instance table) | 9,518 | 1,565 (95 on scan inputs only, 1,464 on functional pins, 6 on both, by the global route's report) |
| setup at SS / hold at FF | +5.8 / +1.3 ps | +3.6 / +4.8 ps |
| clock skew / insertion on clk_core at SS (plan 30 / 350 ps) | 42.8 / 430.4 ps | 48.1 / 428.1 ps |
| global route / detailed route | 58.4 / 83.5 min | 15.8 / 91.2 min (route_13: 18.8 / 88.1) |

Most of the saving is in the clock tree (7.80 to 5.41 mW, from 7,605 to 3,445 tree cells) and in the other logic,
through the leakage recovery (5.02 to 4.31 mW in sign-off's instance table; 50,352 L cells and 40 SL cells moved up
a flavour, standard-cell leakage 1.06 to 0.70 mW at the stage). The hold buffers fell from 9,518 to 1,565 now that
the chains follow the tree, which saved only 0.10 mW. The specification's power section
gives the breakdown by group for both releases.

What stays open in release 1.1:
- Clock skew and insertion (check-clock), 48.1 and 428.1 ps, after five tree attempts. runs/skew_01.rst finds
  the skew in branch offsets between the tree stage's wire estimate and the routed wires.
- The ECO's 5 ps hold margin: release 1.1's ECO leaves one endpoint below it, an SRAM write enable
  (`g_col[3]...g_bank[3].u_bank.u_sram.u_macro/we_in`, +0.9 ps at FF after the ECO, +4.8 ps by sign-off after the
  leakage recovery). runs/eco_03.rst traced the cause (the hold repair timed a net it had tried and taken back
  without its parasitics) and repairs it by a hold cell at the pin: +7.3 ps at FF on route_13's routed database.
  That ECO is merged after release 1.1 and has not been through a full build.
- The items under Open items below.

**Release 1.0.** Release 1.0 was declared in commit 0db99ec. Its release run route_11 (runs/route_11.rst), one
`make signoff FLOW_THREADS=12` of 0db99ec from an empty build folder, gave SIGNOFF PASS for A0 (28 groups) and B0
(29 groups) inside make, and `signoff run --release` passed both too; check-clock's skew and insertion stayed open.

## RTL freeze

The RTL was frozen at commit 8574448, the RTL of place_05 and of every run up to route_14. From there on an RTL change
needs a reason from a report, a review or a failing test, named in its commit. One such change has landed since:
4a24ec2, for the review finding on the reset synchronizers (doc/design_review.rst, review of release 1.1, row 1).
Each synchronizer now passes its reset through two flops with no reset of their own, and only the gating of
`s_axis_tready` and `m_axis_tvalid` takes `rst_noc_n` itself. route_15 and every later run build that RTL.

## Test

    make ci

This is what CI runs (`.ci/run`, which first installs the packages it uses). It runs `signoff` on the lock, the
design description, the testbench, the mutants and coverage; our reset-cone check on the synthesized netlist
(`make reset-cones`: no register outside the four synchronizers' first stages and the `s_axis` handshake flop takes a
raw reset port in its logic cone) and on a bad RTL whose synchronizers clear asynchronously, which must fail
(`make reset-cones-bad`); then the flow through global placement with its own checks, `signoff --early` on the
placed database, and our floorplan and scan check on a good database and on eight bad inputs.

Other targets: `make sim` (every testbench run), `make model` (the Murphi models, outside CI, needs the apt package
rumur), `make place` (synthesis to detailed placement), `make scan-sim` (a shift through all nine scan chains),
`make check-clock` (skew, insertion and stream registers of a database with its tree), `make sim-b0` (every A0 run
that B0 keeps and the B0 run on the patched RTL), `make b0` (the B0 ECO on A0's final database, its checks, views and
sign-off), and `make signoff` (every A0 stage from a clean checkout to GDS, the ECO stage and the views, the full
`signoff run` and our own checks, then `make b0`; 4 hours 19 minutes of make on 12 threads in route_14, A0 and B0 included, and it
runs outside CI; run it alone on the machine, since a detailed route takes about 34 GB). `make signoff` ends with an
error while any sign-off or own check fails: in route_14 that was check-clock alone.

## Targets and results

Release 1.0's figures come from route_11 (`make signoff FLOW_THREADS=12` of 0db99ec, runs/route_11.rst), release
1.1's from route_14 (84f792f, runs/route_14.rst), which gave every figure of route_13 (dd63e27, runs/route_13.rst)
again, both from the RTL of 8574448. The judges are `signoff run` in both
modes and our own checks in those runs. "A0" is `signoff/cgra_tile.toml` on A0's final database, "B0" is
`signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | release 1.0, A0 (route_11) | release 1.1, A0 (route_14 = route_13) | release 1.1, B0 (route_14) | state in release 1.1 |
|---|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +5.8 ps in both modes | +3.6 ps in both modes (column 1's PE to column 2's) | +4.0 ps in both modes (the same path) | met |
| clk_noc 1.1 GHz, same conditions | +63.2 ps (flow's report) | +19.1 ps (flow's report), sign-off passes | +18.6 ps (flow's report) | met |
| hold at every corner, 8 ps uncertainty | +1.3 ps at FF, +7.3 ps at TT, +10.7 ps at SS | +4.8 ps at FF (an SRAM write enable), +16.3 ps at TT, +24.3 ps at SS, both modes | +4.8 ps at FF (the same pin), +16.0 ps at TT, +23.9 ps at SS | met |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | port skew 26.0 ps on clk_noc at SS (limit 45.5) | port skew 22.0 ps on clk_noc at SS; sdc and constrained pass | port skew 22.0 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um, 50.3% | the same outline, 50.3% at the floorplan | A0's outline, pins and cells (check-b0) | met |
| signals on M1 to M7 | 544,432 um of wire | no net above M7; 557,735 um of wire | no net above M7; 558,399 um of wire | met |
| routing, DRC, LVS | 0 router violations; DRC passed; LVS 0 shorts, 0 opens | 0 router violations, 0 opens, 0 shorts; DRC deck passed (58,766 markers in the rules that stock blocks break too, not judged); LVS 0 shorts, 0 of 85,311 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (58,819 markers, not judged); LVS 0 shorts, 0 of 85,331 nets open | met |
| slew and capacitance (Liberty) | 0 pins over (worst slew 275.8 ps at SS) | 0 pins over at SS, TT and FF (worst slew 316.8 ps at SS against 320) | 0 pins over (worst slew 317.7 ps at SS) | met |
| clock-pin slew 60 ps at TT (sign-off) | worst 40.4 ps | 0 of 14,643 pins over, worst 36.3 ps | 0 of 14,643 pins over, worst 36.3 ps | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 42.8 and 430.4 ps | 48.1 and 428.1 ps on clk_core (check-clock) | 48.1 and 429.1 ps (check-clock on B0's database) | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 14.5 ps at SS | 15.7 ps at SS, 11.5 ps at FF (check-clock) | 15.7 ps at SS, 11.5 ps at FF | met |
| static IR drop 3% per rail | 2.27% on VSS | 2.22% on VSS (14.0 mV), 1.87% on VDD | 2.22% on VSS, 1.87% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 89.03 mW, 19.77 mW outside the macros | 85.90 mW, 16.63 mW outside the macros (goal 16.8) | 85.90 mW, 16.64 mW outside the macros | goal met; totals are estimates |
| placed cell area at most release 1.0's | 13,748 um2 | 12,331 um2 | A0's cells | met |
| SLVT at most 35% of cells | 0.1% (130 cells) | 0.1% (check-vt) | A0's cells | met |
| spare cells 2% of instances, each type within 30 um of logic | 2.046%, 24.8 um | 2,166 unused, 2.315% of 93,579 instances (2.283% after B0's 30), farthest logic 24.8 um (check-floorplan) | 2,144 free spares, 2.29%, 24.8 um (check-b0) | met |
| about 50,000 placed cells | 77,119 synthesized, 105,857 instances | 77,119 synthesized, 86,711 placed cells by sign-off's count | 77,238 synthesized (B0 RTL) | over the plan's estimate, within the ceiling |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208 | 6.208, with the B0 run keep_sticky | met |
| mutants (26 of 30, 14 of 20 in control logic) | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52%, 99.02% | 99.52% of lines, 99.02% of branches | 99.52% of lines, 99.03% of branches | met |
| gate-level runs of the synthesized and final netlists | 22 of 22 items | 22 of 22 items pass | 24 of 24 items pass | met |
| no control output unknown after reset | pass | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists (make b0-own) | met |
| scan shift through every chain | pass, 9 chains | pass, 9 chains (8 of 1,737 to 1,741 flops in clock-tree order, 1 of 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist | met |
| B0 change in at most 30 gates, from placed spares; base layers equal | 22 spares, XOR passes | | 22 spares (1 flop); 0 cells added, removed, moved or swapped; XOR of 17 base layers against A0's GDS passes | met |
| hand-off views | views check passes | GDS, netlist, LEF, SPEF, SS/TT/FF Liberty (one session each), func and shift SDC; views check passes | the same set; views check passes | met |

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
| scripts/ | own checks: floorplan and scan targets, clock skew and insertion, SLVT share, reset cones, reset simulation, scan shift netlist; and the probes below |
| signoff/ | sign-off configuration, the locked limits and the pending misses |
| eco/ | the B0 change as a patch to the RTL |
| doc/ | specification, interface, integration notes, design review, models, verification |
| runs/ | the run table, one record for each run that decided something, layout pictures and `signoff.csv` |

## Scripts outside the build and CI

These scripts are no step of `make signoff` or of CI. Each ran on the builds that its run record names, from the
commit given here, and none is needed by the current layout.

| script | what it does | commit and run |
|---|---|---|
| scripts/eco_probe.tcl | repeats release 1.1's ECO repair session on a routed database and prints the hold slack of one pin and the nets without wires after each step | 4b08500, eco_03 (route_13's routed database) |
| scripts/clock_units.py | groups check-clock's sink dump by unit and compares two dumps | e3f186e, skew_01 (route_13's databases) |
| scripts/db_content.tcl, scripts/gds_content.py | content dump of a database (with every wire on request) and MD5 of a GDS with its dates zeroed, to compare two builds | 2f26e1b, route_14 against route_13 |
| scripts/db_changes.tcl | instances that one database adds to another and earlier ones that moved, by status and cell family | 3d55a7e, route_07 |
| scripts/drt_resume_probe.sh | whether the detailed router continues from a database saved after a partial route, on the flow scripts' own gcd example | 2234765, route_05 |
| scripts/drc_markers.tcl | router markers by type and layer, by the cell under each, and in the columns of the M5 straps' via stacks | 91ae6e1, route_03 |
| scripts/power_groups.py | groups sign-off's instance power table by cell class | bcbaf25, route_13 and route_14 |
| scripts/fir_forward_probe.py | the rate of a FIR fed by forwarding operand A, on make sim's bench binary | 0daabd9, on the RTL of b8809e5 |

## Open items

- Clock skew and insertion. On route_14 (and route_13), 48.1 ps and 428.1 ps on clk_core at SS against the plan's 30 and 350 ps
  (check-clock), after five different trees (signoff/pending gives each with its figure). The lighter tree of
  release 1.1 saved 2.4 mW and kept the insertion, but its skew is 5.3 ps above route_11's. runs/skew_01.rst finds
  the cause in branch offsets, not single leaves: balanced to 26.1 ps on the tree stage's wire estimate, the branches
  arrive earlier once routed by amounts from about 34 ps (column 0 and the west-end logic) to 9.5 ps (the stream
  output logic); balancing the column and stream taps on routed parasitics is the next attempt, not yet built. B0 keeps A0's tree: B0 reads 48.1 and 429.1 ps, 1.0 ps more insertion than A0.
- Thin margins. A0's setup at SS is +3.6 ps (column 1's PE to column 2's) and its hold at FF +4.8 ps, at an SRAM
  write enable that the ECO left below its 5 ps margin (see Release 1.1 above). B0 has +4.0 ps of setup on the same path and +4.8 ps of hold at the same pin.
- Routing faults beside the power grid. route_12's detailed route reported zero violations, but sign-off found one
  M4 spacing and end-of-line fault: a router patch ending 18 nm from a VSS via pad of the rail stacks, which sit
  off the M4 tracks (runs/drc_01.rst). route_13 and route_14 had none. Placing the rail stacks on the M4 tracks would remove the
  hazard, but that change has not been through a full build and is not in release 1.1.
- Run time: in route_14 the global route took 15.8 minutes and the detailed route 91.2 minutes (34.1 GB), and the
  route stage does not restart from a saved pass.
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
