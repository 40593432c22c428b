# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is a metal-only respin of A0's routed database
with two small scheduler and status changes made from placed spare cells.

![Release 1.4's final A0 database (route_21): column registers and SRAM macros, clock trunk and tree](runs/route_21.png)

**Release 1.4.** Release 1.4 of `cgra_tile`, steppings A0 and B0, is the RTL of 4a24ec2 (as in release 1.3) built by
the flow of ebb4eeb. Against release 1.3's flow (b8792d6) only the stages after the detailed route changed:

- the ECO balances `clk_core` on the route's extracted wires (`flow/cgra_tile/clock_rebalance.tcl`): every sink's
  arrival at SS is read and buffers of the tree are resized within the LVT buffer family until the latest sink is at
  420 ps and every sink within 42 ps under it, with no setup endpoint taken under 5 ps or hold endpoint under 3 ps,
  and the buffers that the trunk feeds left as they are;
- the ECO's clock-slew step copies the cell that drives the slow pins, beside it, instead of adding a buffer stage;
- a new stage after the ECO (`flow/cgra_tile/clock_trim.tcl`, `5_4_clock`) balances once more on the ECO's extracted
  wires, since the ECO's route lays the resized buffers' nets anew;
- the leakage stage first brings setup under zero at SS back to 2 ps by threshold swaps (L to SL) on those paths.

So A0's placement, tree and detailed route are route_17's. The release run is route_21 (runs/route_21.rst):
`make signoff FLOW_THREADS=12` of ebb4eeb in a clone whose build folder held copies of route_17's stages up to the
detailed route, which the content stamps took as done since none of their inputs changed, and the ECO of an earlier
start in the same clone (473e92e), whose ECO inputs ebb4eeb keeps. No run has built ebb4eeb from an empty folder.

Results:
- A0: **SIGNOFF PASS** inside make, 28 groups passed, `goals` (power outside the macros 16.765 mW against 16.8)
  and `record` included. Zero router violations, DRC and LVS clean, setup +6.9 ps at SS and hold +5.7 ps at FF
  in both modes, no slew or capacitance miss, worst register clock pin 45.2 ps at TT.
- B0: **SIGNOFF PASS** inside make, 29 groups passed, built by `make b0` on route_21's A0 final database from the same
  29 placed spares as release 1.3's (one flop), zero router violations; no cell added, removed, moved or swapped, and
  its 17 base layers equal A0's by KLayout XOR. After B0 every spare type is within 28.6 um of all logic (check-b0).
  Setup +6.9 ps at SS, hold +5.7 ps at FF, power outside the macros 16.770 mW. Its own checks pass but check-clock
  (36.1 and 422.3 ps against the plan's 30 and 350) and check-clock-routes (the same three nets).
- Own checks on A0: floorplan, SLVT share (0.1%), reset cones, reset-x on both netlists and scan shift through all nine
  chains pass; check-clock fails on skew and insertion against the plan (36.1 and 420.1 ps against 30 and 350, in
  signoff/pending), now under release 1.1's 48.1 and 428.1 ps (the lines that compare with those figures, added by
  aa6a7da after the run and run from it on both final databases, pass on A0 and on B0 and fail on route_17's A0);
  check-clock-routes fails on three nets (worst 29.7 um, in signoff/pending).
- `signoff run --release` on route_21's two databases, in a second clone, each with its own `--out`: **SIGNOFF PASS**
  for A0 (28 groups) and B0 (29 groups), `"release": true`.

Release 1.4 against release 1.3, on their release runs:

| figure | release 1.3, A0 (route_17) | release 1.4, A0 (route_21) | release 1.3, B0 | release 1.4, B0 |
|---|---|---|---|---|
| clk_core skew / insertion at SS (check-clock) | 63.7 / 456.0 ps | 36.1 / 420.1 ps | 64.3 / 456.6 ps | 36.1 / 422.3 ps |
| clk_core skew / insertion at FF (check-clock) | 45.2 / 280.8 ps | 31.7 / 265.0 ps | 45.3 / 281.0 ps | 31.5 / 266.6 ps |
| clock nets round a macro over 20 um (check-clock-routes) | 7, worst 55.7 um | 3, worst 29.7 um | 7 | the same 3 |
| setup at SS / hold at FF (sign-off) | +10.3 / +7.8 ps | +6.9 / +5.7 ps | +7.5 / +7.8 ps | +6.9 / +5.7 ps |
| power outside the macros (goal 16.8 mW) | 16.722 mW | 16.765 mW | 16.726 mW | 16.770 mW |
| clock power (sign-off) | 5.435 mW | 5.484 mW | 5.437 mW | 5.486 mW |
| wire | 560,505 um | 560,358 um | 561,474 um | 561,331 um |
| clock buffers resized by the balance (ECO, then 5_4_clock) | none | 93, then 56 | | |

What stays open in release 1.4:
- Clock skew and insertion against the plan's 30 and 350 ps (check-clock): 36.1 and 420.1 ps on A0 at SS.
- Clock routes round macros (`make check-clock-routes`): three clock nets of A0 still run more than 20 um beyond
  the spanning tree of their pins round an SRAM, worst 29.7 um (Open items below).
- Smaller margins than release 1.3's: setup +6.9 ps at SS (+10.3), hold +5.7 ps at FF (+7.8), and 16.765 mW outside
  the macros against the 16.8 mW goal (16.722). The ECO itself ended at +2.6 ps of hold, under its 5 ps aim, and
  the leakage recovery brought it to +5.7 ps.
- The items under Open items below.

**Release 1.3.** Release 1.3 was b8792d6: the RTL of 4a24ec2, whose reset synchronizers take each reset at one clock
edge (doc/design_review.rst, review of release 1.1, row 1), built by release 1.2's A0 flow with B0's spare
assignment that keeps every logic cell within 30 um of a free spare of each type. Its release run route_17
(runs/route_17.rst), one `make signoff FLOW_THREADS=12` from an empty build folder, gave SIGNOFF PASS for A0 (28
groups) and B0 (29 groups) inside make, and `signoff run --release` passed both; its A0 equals route_16's in content.
check-clock read 63.7 and 456.0 ps on A0 (64.3 and 456.6 ps on B0) at SS, worse than release 1.1's 48.1 and 428.1
ps, which release 1.4 mends.

**Release 1.2.** Release 1.2 was commit a4702f6, the same RTL and A0 flow. Its release run route_16 (runs/route_16.rst)
was two `make signoff` invocations on one build folder (the first failed `clocks` on six register clock pins, which
37c7fd4 mended in the ECO) and a `make b0` run again after an out-of-memory stop. Its A0 passed sign-off and its
release bars, as did its B0, but B0 left some logic 33.0 um from a free OR2x2 and OAI22x1 spare, which release 1.3
mends.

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
placed database, our floorplan and scan check on a good database and on eight bad inputs, and our check of clock
routes on a small DEF whose clock net goes round a macro, which must fail, and on the same net laid straight, which
must pass (`make check-clock-routes-bad`).

Other targets: `make sim` (every testbench run), `make model` (the Murphi models, outside CI, needs the apt package
rumur), `make place` (synthesis to detailed placement), `make scan-sim` (a shift through all nine scan chains),
`make check-clock` (skew, insertion and stream registers of a database with its tree, against the plan and against
the figures already given for clk_core: release 1.1's 48.1 ps and 428.1 ps, 429.1 ps on B0), `make check-clock-routes`
(no clock net of a routed DEF goes round a macro more than 20 um beyond the spanning tree of its pins), `make sim-b0` (every A0 run
that B0 keeps and the B0 run on the patched RTL), `make b0` (the B0 ECO on A0's final database, its checks, views and
sign-off), and `make signoff` (every A0 stage from a clean checkout to GDS, the ECO stage, the clock balance stage
after it and the views, the full `signoff run` and our own checks, then `make b0`). In route_17 `make signoff` took
2 hours 51 minutes on 12 threads from an empty folder to the end of A0's sign-off, and 4 hours 17 minutes in all;
release 1.4's flow adds the clock balance stage (19.8 minutes, 34.2 GB in route_21) and about 4 minutes to the ECO's
repair step. It runs outside CI. Run it alone on the machine, since a detailed route takes about 34 GB. `make
signoff` ends with an error while any sign-off or own check fails: in route_21 that was check-clock (skew and
insertion against the plan) and check-clock-routes on A0 and on B0.

## Targets and results

Release 1.4's figures come from its release run route_21 (runs/route_21.rst). The judges are `signoff run` in both modes and our own
checks in those runs. "A0" is `signoff/cgra_tile.toml` on A0's final database, "B0"
is `signoff/cgra_tile_b0.toml` on B0's.

| target (specification) | release 1.4, A0 (route_21) | release 1.4, B0 (route_21) | state in release 1.4 |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | +6.9 ps in both modes | +6.9 ps in both modes | met |
| clk_noc 1.1 GHz, same conditions | +25.1 ps (flow's report), sign-off passes | +24.9 ps (flow's report), sign-off passes | met |
| hold at every corner, 8 ps uncertainty | +5.7 ps at FF, +12.3 ps at TT, +24.0 ps at SS, both modes | +5.7 ps at FF, +12.3 ps at TT, +24.0 ps at SS | met |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | port skew 12.2 ps on clk_noc at SS; sdc and constrained pass | port skew 10.6 ps on clk_noc at SS | met |
| outline 5:1, 50% starting utilization | the same outline, 50.3% at the floorplan | A0's outline, pins and cells (check-b0) | met |
| signals on M1 to M7 | no net above M7; 560,358 um of wire | no net above M7; 561,331 um of wire | met |
| routing, DRC, LVS | 0 router violations, 0 opens, 0 shorts; DRC deck passed (60,197 markers in the rules that stock blocks break too, not judged); LVS 0 shorts, 0 of 86,317 nets open | 0 router violations, 0 opens, 0 shorts; DRC deck passed (60,250 markers, not judged); LVS 0 shorts, 0 of 86,344 nets open | met |
| slew and capacitance (Liberty) | 0 pins over at SS, TT and FF (worst slew 312.7 ps at SS against 320, worst load 20.39 fF against 23.04 at FF) | 0 pins over (worst load 20.39 fF at FF) | met |
| clock-pin slew 60 ps at TT (sign-off) | 0 of 14,649 pins over, worst 45.22 ps | 0 of 14,649 pins over, worst 45.21 ps | met |
| clock skew 30 ps, insertion 350 ps at SS (plan) | 36.1 and 420.1 ps on clk_core (check-clock); 31.7 and 265.0 ps at FF; release 1.1: 48.1 and 428.1 ps | 36.1 and 422.3 ps (check-clock on B0's database); 31.5 and 266.6 ps at FF; release 1.1: 48.1 and 429.1 ps | missed; in signoff/pending |
| no clock net round a macro more than 20 um beyond its pins' spanning tree (own check, check-clock-routes) | 3 nets, worst 29.7 um (clknet_leaf_10_clk_core_tap_column3_net) | the same 3 nets | missed; in signoff/pending |
| clk_noc stream registers within 30 ps of their mean (plan) | 14.0 ps at SS, 8.3 ps at FF (check-clock) | 13.1 ps at SS, 9.1 ps at FF | met |
| static IR drop 3% per rail | 1.89% on VSS (11.9 mV), 1.86% on VDD | 1.89% on VSS, 1.86% on VDD | met (estimate: the SRAM model is typical only) |
| power on the workload at SS | 86.04 mW, 16.765 mW outside the macros (goal 16.8) | 86.04 mW, 16.770 mW outside the macros | goal met; totals are estimates |
| placed cell area at most release 1.0's (13,748 um2) | 12,426 um2 | A0's cells | met |
| SLVT at most 35% of cells | 0.1%, 67 cells (check-vt) | A0's cells | met |
| spare cells 2% of instances, each type within 30 um of logic | 2,242 unused, 2.369% of 94,655 instances (2.337% after B0's 30), farthest logic 25.1 um (check-floorplan) | 2,213 free spares, 2.34%; farthest logic 28.6 um from a free spare of some type (check-b0) | met |
| about 50,000 placed cells | 77,504 synthesized, 87,787 placed cells by sign-off's count | 77,655 synthesized (B0 RTL) | over the plan's estimate, within the ceiling |
| sustained workload at least 6.0 ops/cycle | 6.208 | 6.208, with the B0 run keep_sticky | met |
| mutants (26 of 30, 14 of 20 in control logic) | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 | met |
| coverage 90% of lines and branches | 99.52% of lines, 99.01% of branches | 99.52% of lines, 99.02% of branches | met |
| gate-level runs of the synthesized and final netlists | 22 of 22 items pass | 24 of 24 items pass | met |
| each reset reaches every register through a synchronizer of its domain (review of release 1.1) | reset-cones passes on the synthesized netlist; crossings pass | reset-cones passes on B0's synthesized netlist (make b0-own) | met |
| no control output unknown after reset | pass on the synthesized and the final netlist (reset-x, reset-x-placed) | pass on B0's synthesized and final netlists (make b0-own) | met |
| scan shift through every chain | pass, 9 chains (8 of 1,739 to 1,743 flops in clock-tree order, 1 of 680) of the final netlist (scan-sim) | pass, the same 9 chains through B0's final netlist | met |
| B0 change in at most 30 gates, from placed spares; base layers equal |  | 29 spares (1 flop); 0 cells added, removed, moved or swapped; XOR of 17 base layers against A0's GDS passes | met |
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
| scripts/ | own checks: floorplan and scan targets, clock skew and insertion, clock routes round macros, SLVT share, reset cones, reset simulation, scan shift netlist; and the probes below |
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
| scripts/clock_units.py | groups check-clock's sink dump by unit and compares two dumps | e3f186e, skew_01 (route_13's databases); a1791fb, skew_02 (route_16's) |
| scripts/clock_detours.py | clock nets of a routed DEF whose wire exceeds their pins' box | a1791fb, skew_02 (route_16's final DEF) |
| scripts/clock_detour.tcl | splits clock nets that the route takes round a macro onto copies of their buffer chains; route_18 ran it after the global route (flow/cgra_tile/route.tcl called it), route_20 on the routed block through scripts/clock_routed.tcl | efe7e5d, route_18; b40a134, route_20 |
| scripts/clock_routed.tcl | the stage after the route that ran that split on the routed block, routed and extracted it | b40a134, route_20 (route_17's routed database) |
| scripts/clock_reroute.tcl | the stage after the route that tried to have the incremental global router lay the clock nets round a macro again, by moving their drivers | b062216, route_21's seventh start (route_17's routed database) |
| scripts/db_content.tcl, scripts/gds_content.py | content dump of a database (with every wire on request) and MD5 of a GDS with its dates zeroed, to compare two builds | 2f26e1b, route_14 against route_13 |
| scripts/db_changes.tcl | instances that one database adds to another and earlier ones that moved, by status and cell family | 3d55a7e, route_07 |
| scripts/drt_resume_probe.sh | whether the detailed router continues from a database saved after a partial route, on the flow scripts' own gcd example | 2234765, route_05 |
| scripts/drc_markers.tcl | router markers by type and layer, by the cell under each, and in the columns of the M5 straps' via stacks | 91ae6e1, route_03 |
| scripts/power_groups.py | groups sign-off's instance power table by cell class | bcbaf25, route_13 and route_14 |
| scripts/fir_forward_probe.py | the rate of a FIR fed by forwarding operand A, on make sim's bench binary | 0daabd9, on the RTL of b8809e5 |

## Open items

- Clock skew and insertion. On route_21, 36.1 ps and 420.1 ps on clk_core at SS against the plan's 30 and 350 ps
  (check-clock), after eight different trees and balances (signoff/pending gives each with its figure); release
  1.1 read 48.1 and 428.1 ps and release 1.3 63.7 and 456.0 ps. The tree stage balances its leaves on wires
  estimated from placement, which the route does not keep: the branches arrive off the balance by amounts from
  about 9 to 34 ps (runs/skew_01.rst, runs/skew_02.rst), and clock nets that the global route takes round an SRAM
  come later still. Since release 1.4 the ECO balances clk_core on the route's extracted wires and a stage after it
  once more on the ECO's (runs/skew_04.rst, runs/route_21.rst), aiming at 420 ps within 42 ps. A narrower window
  or a lower aim needs resizes that take setup at the late registers under the balance's 5 ps margin, which its
  guard refuses. Every leaf is padded at the tree stage to the latest one, a multiplier stage tree of column 0's
  top PE (runs/skew_03.rst), which is what the routed balance then takes down.
- Clock routes round macros. Three clock nets of A0 still run round an SRAM more than 20 um beyond their pins'
  spanning tree (`make check-clock-routes`, worst 29.7 um). The routed balance reads their delays as laid, so no
  sink is left to a detour that the balance did not see, but the check stays failed. Three ways to lay them over
  their SRAMs were tried and left the build: a split onto copies of the buffer chain after the global route
  (route_18) or on the routed block (route_20), which made the tree later and setup worse, and having the
  incremental global router take them up again (route_21's third to seventh starts), which lays a net anew only
  when its driver has moved.
- Routing faults beside the power grid. route_12's detailed route reported zero violations, but sign-off found one
  M4 spacing and end-of-line fault: a router patch ending 18 nm from a VSS via pad of the rail stacks, which sit
  off the M4 tracks (runs/drc_01.rst). route_13 to route_17 and route_21 had none. Placing the rail stacks on the M4
  tracks would remove the hazard, but that change has not been through a full build and is not in release 1.4.
- Run time: in route_17 the global route took 19.5 minutes and the detailed route 84.0 minutes (33.6 GB), and the
  route stage does not restart from a saved pass.
- The tile is larger than planned: 77,504 synthesized cells by signoff's count against the plan's 50,500
  (doc/specification.rst gives the table by unit: 75,026 cells and 14,472 flops in the flat synthesis of 5b5ae6d).
- Mutants: on the default draw, two of the thirty and two of the twenty control-logic mutants survive since the
  third reset of the `core_reset` run caught the strip bus that keeps its strobes through a core reset (route_11
  had three and two); route_17 and route_21 drew the same four survivors. Every survivor counts as not caught. Sign-off's equivalence proof did not finish for three of
  them (the bank read hazard compare, a bank select bit of `col_port` and the write buffer's head valid bit). For
  the fourth (the reset value of a bank's SRAM write enable) it found a difference, and its check that the
  difference stays on the pins of an idle SRAM did not finish. doc/verification.rst lists them with the reasons
  found.
- The capacitance margins of the repairs (10% at global route, 5% in the ECO, ebaad7e) were added after route_15's
  sign-off found one pin 0.03 fF over its limit. In route_16 and route_17 the ECO's repair found nothing to mend, and
  route_15's net was laid differently, so whether the ECO's margin would catch that case is not shown.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The SRAM model is typical only, with a 10% derate at every corner: every figure through an SRAM, the power and the
  IR drop are estimates. Sign-off's instance table for route_09's 89.09 mW sums to 65.1 mW, 45.3 of it in
  the 16 macros; the other 24.0 mW equal the limits' `power.macro_mw` of 1.5 mW for each macro.
