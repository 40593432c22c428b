# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![Release 1.2's final A0 database (route_16): column registers and SRAM macros, clock trunk and tree](runs/route_16.png)

**Release 1.2.** Release 1.2 of `cgra_tile`, steppings A0 and B0, is the RTL of 4a24ec2, whose reset synchronizers
take each reset at one clock edge (doc/design_review.rst, review of release 1.1, row 1), built by the flow of
37c7fd4. Commits after 37c7fd4 change only documents, run records, signoff/pending and runs/signoff.csv. Against release 1.1 the flow gives the reset ports their input delay from the clock's source (06380b4),
repairs toward 10% under the capacitance limit at global route and 5% under it in the ECO (ebaad7e), maps B0's
cones with the exact A0 copy of either sense (6a55d01), and gives register clock pins over 50 ps of slew at TT a
clock buffer of their own in the ECO (37c7fd4). Its release run is route_16 (runs/route_16.rst), `make signoff
FLOW_THREADS=12` in a clean clone with an empty build folder under /var/cache, in two invocations on one build
folder:
- Part 1, from 13:26 on 2026-12-25, of ebaad7e (fast-forwarded to 6a55d01 during the tree stage, which changed no
  file that A0's stages read): A0's sign-off failed only `clocks`, on six register clock pins at 80 to 85 ps of
  slew at TT against 60 ps, on two leaves of the tree whose far registers sat about 20 um from the rest.
- Part 2, from 17:29, of 37c7fd4 on the same folder: make kept every stage up to the detailed route by their
  content stamps and ran the ECO with the clock buffers, the leakage recovery, the finish, the views, `signoff run`,
  our own checks and `make b0`.

Results of part 2:
- A0: **SIGNOFF PASS** inside make, 28 groups passed, `goals` (power outside the macros 16.722 mW against 16.8)
  and `record` included. Zero router violations, DRC and LVS clean, setup +10.3 ps at SS and hold +7.8 ps at FF
  in both modes, no slew or capacitance miss (the worst pin 20.38 fF against 23.04 at FF), worst register clock pin
  45.95 ps at TT.
- B0: **SIGNOFF PASS**, 29 groups passed, built by `make b0` on route_16's A0 final database from 29 placed spares
  (one flop), zero router violations; no cell added, removed, moved or swapped, and its 17 base layers equal A0's by
  KLayout XOR. Setup +7.8 ps at SS, hold +7.8 ps at FF. Our check-b0 fails on one item: after B0, some logic lies
  33.0 um from the nearest free OR2x2 and OAI22x1 spare, against 30 um (signoff/pending, `b0_spare_reach`). make
  signoff's own `make b0` was stopped by the kernel's out-of-memory killer in its ECO route, because a recording
  sign-off ran beside it, and was run again alone (runs/route_16.rst).
- Own checks: floorplan, SLVT share, reset cones, reset-x on both netlists and scan shift through all nine chains pass
  on A0 and on B0. check-clock fails on skew and insertion (A0 63.7 and 456.0 ps, B0 64.4 and 456.6 ps, against 30
  and 350), all in signoff/pending, and check-b0 fails on the spare reach after B0 (33.0 um against 30), also in
  signoff/pending. So release 1.2 is not signed off as a whole: `signoff` passes both steppings, and these three
  misses of our own checks stay open.
- `signoff run --release` on route_16's two databases, in a second clone after `signoff run --record`: **SIGNOFF
  PASS** for A0 (28 groups) and B0 (29 groups), `"release": true`.

Release 1.2 against release 1.1, both by sign-off on their release runs:

| figure | release 1.1 (route_14) | release 1.2 (route_16) |
|---|---|---|
| setup at SS / hold at FF | +3.6 / +4.8 ps | +10.3 / +7.8 ps |
| power outside the macros (goal 16.8 mW) | 16.63 mW | 16.72 mW |
| of which clock network / sequential / combinational | 5.41 / 6.87 / 4.35 mW | 5.43 / 6.86 / 4.43 mW |
| total power on the workload at SS (macros estimated) | 85.90 mW | 85.99 mW |
| standard-cell leakage at SS (leakage stage) | 0.70 mW | 0.70 mW |
| placed cell area (at most release 1.0's 13,748 um2) | 12,331 um2 | 12,421 um2 |
| synthesized cells | 77,119 | 77,504 |
| wire | 557,735 um | 560,505 um |
| static IR drop, worst rail | 2.22% | 1.89% |
| worst register clock-pin slew at TT (limit 60 ps) | 36.3 ps | 45.95 ps |
| clock skew / insertion on clk_core at SS (plan 30 / 350 ps, check-clock) | 48.1 / 428.1 ps | 63.7 / 456.0 ps |
| global route / detailed route | 15.8 / 91.2 min | 21.4 / 98.6 min |

What stays open in release 1.2:
- Clock skew and insertion (check-clock), 63.7 and 456.0 ps on clk_core at SS against the plan's 30 and 350 ps,
  after five tree attempts. Release 1.1 read 48.1 and 428.1 ps with the same tree flow; the rise on the new RTL's
  placement is not yet traced. runs/skew_01.rst finds the skew of release 1.1 in branch offsets between the tree
  stage's wire estimate and the routed wires.
- The spare reach after B0: 33.0 um from some logic to the nearest free OR2x2 and OAI22x1, against 30 um. B0's patch
  on the new RTL takes 29 spares (release 1.1: 22), and `flow/cgra_tile/b0_cones.py` gives each gate the nearest free
  spare of its type without regard to the reach of the spares left. An assignment that keeps every type within
  30 um has not been written.
- The release run is two `make signoff` invocations on one build folder and a `make b0` run again after the
  out-of-memory stop; a single `make signoff` of the final commit from an empty folder has not been run.
- The items under Open items below.

**Release 1.1.** Release 1.1 was commit 84f792f, the RTL of 8574448. Its release run route_14 (runs/route_14.rst),
one `make signoff FLOW_THREADS=12` of 84f792f from an empty build folder, gave SIGNOFF PASS for A0 (28 groups) and
B0 (29 groups) inside make, `signoff run --release` passed both too, and route_14 repeated route_13's design, wires,
parasitics and GDS. check-clock's skew and insertion (48.1 and 428.1 ps) stayed open.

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
`signoff run` and our own checks, then `make b0`; in route_16 it took 3 hours 39 minutes on 12 threads from an empty
folder to A0's sign-off, and B0 adds about an hour. It runs outside CI; run it alone on the machine, since a detailed
route takes about 34 GB). `make signoff` ends with an error while any sign-off or own check fails: in route_16 that
were check-clock on A0 and on B0 and check-b0's spare reach after B0.

## Targets and results

Release 1.2's figures come from route_16 (runs/route_16.rst), release 1.1's from route_14 (`make signoff
FLOW_THREADS=12` of 84f792f, runs/route_14.rst), which gave every figure of route_13 again. The judges are `signoff
run` in both modes and our own checks in those runs. "A0" is `signoff/cgra_tile.toml` on A0's final database, "B0"
is `signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | release 1.1, A0 (route_14) | release 1.2, A0 (route_16) | release 1.2, B0 (route_16) | state in release 1.2 |
|---|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +3.6 ps in both modes | +10.3 ps in both modes (column 2's bottom PE to column 1's) | +7.8 ps in both modes (column 2's bottom PE to column 1's) | met |
| clk_noc 1.1 GHz, same conditions | +19.1 ps (flow's report) | +25.4 ps (flow's report), sign-off passes | +25.8 ps (flow's report), sign-off passes | met |
| hold at every corner, 8 ps uncertainty | +4.8 ps at FF, +16.3 ps at TT, +24.3 ps at SS | +7.8 ps at FF, +15.3 ps at TT, +25.8 ps at SS, both modes | +7.8 ps at FF, +15.3 ps at TT, +25.8 ps at SS | met |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | port skew 22.0 ps on clk_noc at SS | port skew 12.1 ps on clk_noc at SS; sdc and constrained pass | port skew 10.2 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | 408.24 x 82.08 um, 50.3% | the same outline, 50.3% at the floorplan | A0's outline, pins and cells (check-b0) | met |
| signals on M1 to M7 | no net above M7; 557,735 um of wire | no net above M7; 560,505 um of wire | no net above M7; 561,310 um of wire | met |
| routing, DRC, LVS | 0 router violations, opens and shorts; DRC passed; LVS clean | 0 router violations, 0 opens, 0 shorts; DRC deck passed (60,169 markers in the rules that stock blocks break too, not judged); LVS 0 shorts, 0 of 86,316 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (60,204 markers, not judged); LVS 0 shorts, 0 of 86,343 nets open | met |
| slew and capacitance (Liberty) | 0 pins over | 0 pins over at SS, TT and FF (worst slew 312.7 ps at SS against 320, worst load 20.38 fF against 23.04 at FF) | 0 pins over (worst load 20.39 fF at FF) | met |
| clock-pin slew 60 ps at TT (sign-off) | worst 36.3 ps | 0 of 14,649 pins over, worst 45.95 ps | 0 of 14,649 pins over, worst 45.95 ps | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 48.1 and 428.1 ps | 63.7 and 456.0 ps on clk_core (check-clock); 45.2 and 280.8 ps at FF | 64.4 and 456.6 ps (check-clock on B0's database) | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 15.7 ps at SS, 11.5 ps at FF | 13.9 ps at SS, 8.3 ps at FF (check-clock) | 12.9 ps at SS, 9.3 ps at FF | met |
| static IR drop 3% per rail | 2.22% on VSS, 1.87% on VDD | 1.89% on VSS (11.9 mV), 1.86% on VDD | 1.89% on VSS, 1.86% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 85.90 mW, 16.63 mW outside the macros | 85.99 mW, 16.72 mW outside the macros (goal 16.8) | 86.00 mW, 16.73 mW outside the macros | goal met; totals are estimates |
| placed cell area at most release 1.0's (13,748 um2) | 12,331 um2 | 12,421 um2 | A0's cells | met |
| SLVT at most 35% of cells | 0.1% (check-vt) | 0.1%, 62 cells (check-vt) | A0's cells | met |
| spare cells 2% of instances, each type within 30 um of logic | 2,166 unused, 2.315%, 24.8 um | 2,242 unused, 2.369% of 94,654 instances (2.337% after B0's 30), farthest logic 25.1 um (check-floorplan) | 2,213 free spares, 2.34%; farthest logic 33.0 um from a free OR2x2 and OAI22x1 (check-b0) | met on A0; the reach after B0 is missed, in signoff/pending |
| about 50,000 placed cells | 77,119 synthesized, 86,711 placed | 77,504 synthesized, 87,786 placed cells by sign-off's count | 77,655 synthesized (B0 RTL) | over the plan's estimate, within the ceiling |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208 | 6.208, with the B0 run keep_sticky | met |
| mutants (26 of 30, 14 of 20 in control logic) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52%, 99.02% | 99.52% of lines, 99.01% of branches | 99.52% of lines, 99.02% of branches | met |
| gate-level runs of the synthesized and final netlists | 22 of 22 items pass | 22 of 22 items pass | 24 of 24 items pass | met |
| each reset reaches every register through a synchronizer of its domain (review of release 1.1) | not checked | reset-cones passes on the synthesized netlist; crossings pass | reset-cones passes on B0's synthesized netlist (make b0-own) | met |
| no control output unknown after reset | pass on both netlists | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists (make b0-own) | met |
| scan shift through every chain | pass, 9 chains | pass, 9 chains (8 of 1,739 to 1,743 flops in clock-tree order, 1 of 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist | met |
| B0 change in at most 30 gates, from placed spares; base layers equal | 22 spares, XOR passes | | 29 spares (1 flop); 0 cells added, removed, moved or swapped; XOR of 17 base layers against A0's GDS passes | met; the spare reach after B0 is missed (33.0 um against 30) and stands in signoff/pending |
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

- Clock skew and insertion. On route_16, 63.7 ps and 456.0 ps on clk_core at SS against the plan's 30 and 350 ps
  (check-clock), after five different trees (signoff/pending gives each with its figure). Release 1.1 (route_14)
  read 48.1 and 428.1 ps with the same tree flow; why the tree on the new RTL's placement reads 15.6 ps more skew
  has not been traced. runs/skew_01.rst finds release 1.1's skew in branch offsets, not single leaves: balanced to
  26.1 ps on the tree stage's wire estimate, the branches arrive earlier once routed by amounts from about 34 ps
  (column 0 and the west-end logic) to 9.5 ps (the stream output logic); balancing the column and stream taps on
  routed parasitics is the next attempt, not yet built. B0 keeps A0's tree: B0 reads 64.4 and 456.6 ps, 0.6 ps more insertion than A0.
- Routing faults beside the power grid. route_12's detailed route reported zero violations, but sign-off found one
  M4 spacing and end-of-line fault: a router patch ending 18 nm from a VSS via pad of the rail stacks, which sit
  off the M4 tracks (runs/drc_01.rst). route_13 to route_16 had none. Placing the rail stacks on the M4 tracks would
  remove the hazard, but that change has not been through a full build and is not in release 1.2.
- Run time: in route_16 the global route took 21.4 minutes and the detailed route 98.6 minutes (33.6 GB), and the
  route stage does not restart from a saved pass.
- The tile is larger than planned: 77,504 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: on the default draw, two of the thirty and two of the twenty control-logic mutants survive since the
  third reset of the `core_reset` run caught the strip bus that keeps its strobes through a core reset (route_11
  had three and two); route_16 drew the same four survivors. Every survivor counts as not caught. Sign-off's equivalence proof did not finish for three of
  them (the bank read hazard compare, a bank select bit of `col_port` and the write buffer's head valid bit). For
  the fourth (the reset value of a bank's SRAM write enable) it found a difference, and its check that the
  difference stays on the pins of an idle SRAM did not finish. doc/verification.rst lists them with the reasons
  found.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates. Sign-off's instance table for route_09's 89.09 mW sums to 65.1 mW, 45.3 of it in
  the 16 macros; the other 24.0 mW equal the limits' `power.macro_mw` of 1.5 mW for each macro.
