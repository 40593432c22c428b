# Qinghai-CGRA tile

`cgra_tile` is one tile of a signal-processing and linear-algebra accelerator: a 2 x 4 array of 16-bit dataflow
processing elements between two rows of SRAM banks (16 x 256 x 32 bits), with a scheduler that runs a kernel's
subgraphs in turn, in quanta of 64 tokens, and switches configuration with no bubble. Data, configuration and status
travel on 64-bit AXI4-Stream ports on the NoC clock at the two short ends of a 5:1 strip. It is built on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C). Stepping A0 is the full design; B0 is to be a metal-only respin of A0's routed
database with two small scheduler and status changes made from placed spare cells.

![placed tile](runs/place_05.png)

**Status: not signed off.** The RTL, testbench, protocol models and the flow through placement are in place; the
clock tree, routing, GDS and the full sign-off are under way (see "Open items").

## RTL freeze

The RTL is frozen at commit 8574448, the RTL of place_05 and of every later run. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Test

    make ci

This is what CI runs (`.ci/run`, which first installs the packages it uses). It runs `signoff` on the lock, the
design description, the testbench, the mutants and coverage, then the flow through global placement with its own checks,
`signoff --early` on the placed database, and our floorplan and scan check on a good database and on five bad inputs.

Other targets: `make sim` (every testbench run), `make model` (the Murphi models, outside CI, needs the apt package
rumur), `make place` (synthesis to detailed placement), `make scan-sim` (a shift through all nine scan chains).

## Targets and results

Figures from the runs named; "place_05" is the placement record in runs/ of commit 8574448, and the bench figures
come from `signoff run --only lock,design,bench,mutants` on b76f788. Slack at placement is with ideal clocks.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| clk_core 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | WNS +67.3 ps at placement; +7.5 ps after the tree and global route of the older place_03 database | place_05, 8574448; cts_01 | met at placement and global route; not yet routed |
| clk_noc 1.1 GHz, same conditions | WNS +44.4 ps at placement | place_05, 8574448 | met at placement; not yet routed |
| hold at FF, 8 ps uncertainty | -0.6 ps on clk_core (2 endpoints), +4.1 ps on clk_noc, at global route | cts_01 on the place_03 database | open; not yet routed |
| stream in 400 ps, stream out 410 ps, BUFx2 driver, 5 fF | in the SDC of both modes; early sign-off `sdc` and `constrained` pass | CI rehearsal on bee1670 | met in the constraints; slack at the ports not yet measured routed |
| outline 5:1, 50% starting utilization | 408.2 x 82.1 um (4.97:1), 50.0% at the floorplan | place_05 | met |
| signals on M1 to M7 | flow settings M2 to M7, clocks M4 to M7 | check-floorplan on place_05 | met in the settings; not yet routed |
| clock skew 30 ps, insertion 350 ps at SS (plan) | clk_core 181.1 ps skew, 571.0 ps insertion after the tree of place_05; 203.7 and 606.5 ps after global route of place_03 | cts_02; cts_01 | missed; in signoff/pending |
| static IR drop 3% per rail | not measured | none yet | open |
| SLVT at most 35% of cells | 0.0% (79,268 cells, all LVT) | check-vt on place_05 | met at placement |
| spare cells 2% of instances, each type within 30 um of logic | 2.55%, farthest logic 24.7 um | check-floorplan on place_05 | met |
| about 50,000 placed cells | 75,602 cells synthesized, 86,136 placed instances with 6,852 taps | place_05 | over the plan's estimate; see doc/specification.rst, "First synthesis" |
| sustained workload at least 6.0 ops/cycle | 6.208 | bench, b76f788 | met on the RTL |
| B0 change in at most 30 gates | 20 cells on a quick netlist of A0 | eco/b0.patch | met as estimated; B0 not built |
| mutants (26 of 30, 14 of 20 in control logic) | 26 of 30, 18 of 20 | CI rehearsal, b76f788 | met |
| coverage 90% of lines and branches | 99.5% of lines, 99.0% of branches | `signoff --only coverage` on bee1670 | met |
| no control output unknown after reset | pass on the synthesized and on the placed, scan-stitched netlist | reset-x, reset-x-placed on place_05 | met |
| DRC, LVS, routing, antennas | not run | none yet | open |

## Tools

The project needs `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in
place. `make model` needs rumur.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| tb/, tests/ | the top-level testbench, generated cases (`model/gen_cases.py`), the scan shift bench |
| model/ | the Python reference model and the case generator |
| proto/ | Murphi models of grant-order switching and of the queue and grant protocol |
| constraints/ | SDC for the functional and scan shift modes |
| flow/, mk/ | our Tcl flow, driven by make |
| scripts/ | own checks: floorplan and scan targets, scan shift netlist |
| signoff/ | sign-off configuration and the locked limits |
| eco/ | the B0 change as a patch to the RTL |
| doc/ | specification, interface, integration notes, design review, models, verification |
| runs/ | the run table and one record for each run that decided something |

## Open items

- The first full pass is not finished. On the place_03 database the clock trees, timing repair and global route
  are built (run cts_01): setup is met at global route (+7.5 ps on clk_core, +14.7 ps on clk_noc) and hold is
  within 1 ps at FF, with no overflow. Skew (203.7 ps against 30) and insertion delay (606.5 ps against 350) miss
  the clock plan and stand in `signoff/pending`, and the stream-port registers spread up to about 100 ps from their
  mean. Detailed routing, GDS, the hand-off views and the full `signoff run` in both modes (`make signoff`) have not
  run, so nothing is signed off and the RTL is not frozen.
- Static IR drop, DRC and LVS have not been measured.
- The tile is larger than planned: 75,602 synthesized cells and 14,400 flops against about 47,000 and 9,000. ASAP7
  flops have no enable and only a QN output, which costs a mux and often an inverter per enabled bit; clock gates on
  wide registers and a smaller bank controller took the count down from 99,550.
- B0 is written as an RTL patch with a gate count of 20; the ECO on a routed A0 database has not been built. The
  proof of the patched out_engine netlist against the B0 RTL is still open.
- A queue that a PE reads and that closes while empty delivers no `last`; the end shows only in status
  (closed = 1, count = 0). The interface document states it.
- The bench does not compare the order of drain packets across banks or the status packet's place among them.
