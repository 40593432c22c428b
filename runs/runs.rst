Runs
====

Every run of the physical flow that decided something, newest last. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates, 30 ps setup uncertainty, scan flops and clock gates in, clocks ideal before the tree.
Overflow is the global-route estimate taken at placement. Area is the synthesized standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_core (ps)
     - TNS clk_core (ps)
     - WNS clk_noc (ps)
     - hold
     - overflow
     - DRC
     - cells (synthesis)
     - area (um2)
   * - :doc:`place_01`
     - round-one units (tree of fe07288)
     - detailed placement
     - +49.0
     - 0
     - -25.8
     - not timed
     - 0
     - not routed
     - 99,550
     - 17,636
   * - :doc:`place_02`
     - 77353df
     - detailed placement
     - -87.5
     - -477.6
     - +6.2
     - not timed
     - 0
     - not routed
     - 86,297
     - 16,492
   * - :doc:`place_03`
     - bank_ctrl of 4ec779e, without the column's drain command register
     - detailed placement
     - -30.1
     - -171.1
     - +42.8
     - not timed
     - 0
     - not routed
     - 74,994
     - 15,417
   * - :doc:`place_04`
     - 4ec779e
     - detailed placement
     - -56.0
     - -851.9
     - +12.4
     - not timed
     - 0
     - not routed
     - 76,089
     - 15,495
   * - :doc:`place_05`
     - 8574448
     - detailed placement
     - +67.3
     - 0
     - +44.4
     - not timed
     - 0
     - not routed
     - 75,602
     - 15,484
   * - :doc:`cts_01`
     - place_03 database
     - clock tree, global route and repair
     - +7.5 (global route)
     - 0
     - +14.7
     - -0.6 clk_core, +4.1 clk_noc at FF
     - 0
     - not routed
     - 95,358 instances
     - 
   * - :doc:`cts_02`
     - 8574448 (place_05 database)
     - clock tree and repair
     - +13.1
     - 0
     - +16.4
     - -19.1 clk_core, -19.3 clk_noc at FF
     - not routed
     - not routed
     - 93,809 instances
     - 
   * - :doc:`cts_03`
     - 8574448 (place_05 database)
     - four trees at the tree step, no repair
     - 
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 
   * - :doc:`cts_04`
     - 8574448 (place_05 database), flow of 69b0617
     - clock tree with leaf balancing, repair, global route and repair
     - +2.5 (global route)
     - 0
     - +12.2
     - -1.4 clk_core (3 endpoints), +1.2 clk_noc at FF
     - 0
     - not routed
     - 97,623 instances after the tree
     - 
   * - :doc:`route_01`
     - 8574448 (cts_02 tree)
     - global route and repair; detailed route stopped in its second pass
     - +10.0 (global route)
     - 0
     - +19.0
     - -14.4 clk_core (2 endpoints) at FF, global route
     - 0
     - 22,942 markers after the first pass
     - 94,834 instances
     - 
   * - :doc:`route_02`
     - 8574448 (cts_04 tree), flow of 034d8bc
     - detailed route (two passes), GDS, views, full sign-off
     - +9.7 (sign-off, SS)
     - 0
     - +43.3 (flow report)
     - -9.6 at FF (89 endpoints), -3.6 at SS
     - 0
     - 2,574 router violations, 35 deck errors
     - 91,968 placed cells
     - 13,109 (cells, sign-off)
   * - :doc:`cts_05`
     - 8574448 (place_05 database), ``flow/cgra_tile/clock_trunk.tcl``
     - clock trunks with column trees, leaf balancing and repair; not routed
     - +32.4
     - 0
     - +16.9
     - +0.7 clk_core, +1.8 clk_noc at FF
     - not routed
     - not routed
     - 97,178 instances after repair
     - 
   * - :doc:`cts_06`
     - 8574448 (placed database of the flow of 5fa6606), ``flow/cgra_tile/clock_split.tcl`` on adf514b
     - clock tree with leaf copies, leaf balancing and repair, not routed
     - +17.6
     - 0
     - +12.7
     - -3.8 clk_core (58 endpoints), -2.4 clk_noc (8 endpoints) at FF
     - not routed
     - not routed
     - 96,910 instances after repair
     - 
   * - :doc:`cts_07`
     - 8574448 (placed database of the flow of 5fa6606), ``flow/cgra_tile/clock_trunk.tcl`` with ``clock_split.tcl`` on 4449d52
     - clock trunks with leaf copies, leaf balancing and repair (two trees), global route and repair on the second
     - +12.8 (global route)
     - 0
     - +0.6
     - -11.0 clk_core (4 endpoints), +2.1 clk_noc at FF, global route
     - 0
     - not routed
     - 99,417 instances after global route
     - 
   * - :doc:`route_03`
     - 8574448, flow of adf514b, ``make signoff`` in a clean clone on 8 threads
     - detailed route, three passes (2,267 markers), not finished; no ECO, GDS or sign-off
     - +9.0 (global route)
     - 0
     - +10.9 (global route)
     - -5.6 at FF (3 endpoints), global route
     - 0
     - 2,267 router markers after three passes
     - 75,042 (98,141 instances after global route)
     - 15,478 (cells)
   * - :doc:`eco_01`
     - 8574448, route_02's routed database, ``eco.tcl`` of 324434e without its detailed route
     - ECO repair on the extracted SPEF, not routed
     - +9.7
     - 0
     - +43.3
     - +10.0 at FF after repair (from -9.6), 4,087 hold buffers
     - not routed
     - not routed
     - route_02's cells and 4,111 buffers
     - 
   * - :doc:`route_04`
     - 8574448, flow of 1529160, ``make route-global`` in a clean clone on 12 threads
     - global route and repair; detailed route cut off in its second pass by a machine shutdown (20,510
       violations after the first pass, 62.8 minutes, 32.3 GB, 12 threads)
     - +11.2 (global route)
     - 0
     - +42.7 (global route)
     - -6.1 at FF (4 endpoints), -3.4 at SS (1), global route
     - 0
     - 20,510 router violations after the first pass; no later figure
     - 77,135 (103,107 instances after global route)
     - 15,571 (cells)
   * - :doc:`route_05`
     - 8574448, flow of 7b2a7bc, ``make route-global`` in a clean clone on 12 threads, new machine
     - detailed route, 99 violations after passes 5 to 7; stopped with the session (route_06 found the cause)
     - +6.1 (global route)
     - 0
     - +19.7 (global route)
     - -18.5 at FF (7 endpoints), -1.6 at SS (1), global route
     - 0
     - 100 router violations after the sixth pass
     - 77,135 (103,079 instances after global route)
     - 15,571 (cells)
   * - :doc:`route_06`
     - 8574448, flow of 0d430a0 (outline fixed at 408.24 x 82.08 um), ``make signoff`` in a clean clone on 12 threads
     - detailed route, stopped in its sixth pass: 121 violations after pass 5, 105 of them rect-only at the vias of
       the double-width clock trunk
     - -6.7 (global route)
     - -9.9
     - +49.8 (global route)
     - -0.6 at FF (2 endpoints), global route
     - 0
     - 121 router violations after pass 5
     - 77,135 (101,572 instances after global route)
     - 15,571 (cells)
   * - :doc:`route_07`
     - 8574448, flow of 78cc5da (trunk at double spacing only), ``make signoff`` in a clean clone of f17cf88 on
       12 threads
     - detailed route at 0 violations (five passes); ECO stage under way
     - +12.3 (extracted route)
     - 0
     - +48.9 (extracted route)
     - -0.7 at FF (3 endpoints) before the ECO; +10.0 at FF after its repair (3,776 buffers)
     - 0
     - 0 router violations after the route stage
     - 77,135 (102,203 instances after global route)
     - 15,571 (cells)
   * - :doc:`hold_01`
     - 8574448, route_07's saved global route (probe sessions, flow of 78cc5da)
     - hold repair at global route in rounds; no database kept
     - +7.7 (global route)
     - 0
     - +41.1 (global route)
     - +10.0 at FF after two rounds (3,045 and 76 buffers)
     - 0
     - not routed
     - 77,135 (route_07's database plus the buffers)
     - 15,571 (cells)
   * - :doc:`mirror_01`
     - 8574448, route_08's balanced tree (probe sessions, flow of 31725f9)
     - the tree stage after the tree, twice on 12 threads, and the mirroring alone three times on one thread
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 77,135
     - 15,571 (cells)
   * - :doc:`route_08`
     - 8574448; global and detailed route by 31725f9 (``make signoff`` in a clean clone), ECO, final stages and
       checks by 1d94bfd through make with ``-o`` on the earlier databases
     - GDS, views, ``signoff run`` in both modes, own checks, B0
     - +4.0 (sign-off)
     - 0
     - +29.0 (flow's report)
     - +0.8 at FF, +6.7 at TT, +12.6 at SS (sign-off)
     - 0
     - 0 router violations, 0 deck errors, 0 LVS shorts or opens
     - 77,119 (106,126 instances)
     - 13,758 (cells, sign-off)
   * - :doc:`drt_01`
     - 8574448, route_08's routed and final databases (probe sessions)
     - one detailed-route pass on a routed database with no change
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed again
     - 2,855 router markers (M1 1,882, M2 971 metal spacing), 2,848 of them on clock nets
     - 77,119
     - 13,758 (cells, sign-off)
   * - :doc:`cts_08`
     - 8574448, route_08's placed database (probe session, flow of b86af63 and the change that ce6fa1b put into the flow)
     - the tree stage with clock leaves moved to their registers' centre, then global and detailed route
     - +11.9 (route's extraction)
     - 0
     - +67.8 (route's extraction)
     - -0.5 at FF (route's extraction, one endpoint)
     - 0
     - 0 router violations; 0 clock pins over 60 ps at TT
     - 77,119
     - 13,758 (cells, sign-off)
   * - :doc:`route_09`
     - 8574448; every stage by ``make signoff`` at 5fc15a4 in a clean clone, in one pass
     - GDS, ECO, views, ``signoff run`` in both modes, own checks; B0's ECO, checks, views and sign-off
     - +4.0 (sign-off; B0 +4.2)
     - 0
     - +29.0 (flow's report)
     - +0.8 at FF, +6.7 at TT, +12.6 at SS (sign-off; B0 +0.8, +6.7, +12.4)
     - 0
     - 0 router violations, 0 deck errors, 0 LVS shorts or opens (A0 and B0)
     - 77,119 (106,126 instances)
     - 13,758 (cells, sign-off)
   * - :doc:`route_10`
     - 8574448; every stage by ``make signoff`` at ce6fa1b (cts_08's change in the flow) in a clean clone; B0 restarted at its ECO after a memory kill
     - GDS, ECO, views, ``signoff run`` in both modes, own checks; B0's ECO, checks, views and sign-off
     - +11.9 (sign-off; B0 +10.3)
     - 0
     - +67.7 (flow's report)
     - +0.25 at FF, +7.0 at TT, +11.6 at SS (sign-off; B0 +0.77, +7.6, +11.4)
     - 0
     - 0 router violations, 0 deck errors, 0 LVS shorts or opens; 0 clock pins over 60 ps at TT (A0 and B0); SIGNOFF PASS for both at f814b4b
     - 77,119 (105,862 instances)
     - 13,749 (cells, sign-off)
   * - :doc:`route_11`
     - 8574448; every stage by ``make signoff`` at 0db99ec, the release 1.0 commit (flow of ce6fa1b), in a clean clone on a new machine, in one pass
     - GDS, ECO, views, ``signoff run`` in both modes, own checks; B0's ECO, checks, own simulations, views and sign-off
     - +5.8 (sign-off; B0 +2.1)
     - 0
     - +63.2 (flow's report)
     - +1.3 at FF, +7.3 at TT, +10.7 at SS (sign-off; B0 +0.5, +6.4, +10.7)
     - 0
     - 0 router violations, 0 deck errors, 0 LVS shorts or opens; SIGNOFF PASS for A0 and B0 inside ``make signoff``
     - 77,119 (105,857 instances)
     - 13,747 (cells, sign-off)
   * - :doc:`b0_clock_01`
     - 8574448 and eco/b0.patch; route_11's A0 and B0 final databases with their SPEFs (measurement, no stage run)
     - check-clock on B0 (``make b0-clock``), every net's wires and capacitance compared, worst paths of both timed
     - +5.8 (A0), +2.1 (B0), functional mode
     - 0
     - +63.2 (A0), +63.0 (B0)
     - +1.3 (A0), +0.5 (B0) at FF, functional mode
     - not routed again
     - B0's wires differ from A0's on the ECO's 58 nets alone; B0's clk_core skew 44.0 ps and insertion 433.9 ps
       at SS (A0 42.8 and 430.4)
     - 77,119 (A0), 77,238 (B0)
     - 13,747 (cells, sign-off)
   * - :doc:`eco_02`
     - 8574448; route_11's routed database, the ECO with a 5 ps hold margin at three corners and the leakage recovery stage, by hand on 3 threads
     - ECO, leakage recovery, finish; ``signoff run --only power`` and ``--only slack,electrical``
     - +5.9 (sign-off)
     - 0
     - +63.4 (flow's report)
     - +4.8 at FF, +8.4 at TT, +10.4 at SS (sign-off)
     - 0
     - 0 router violations in the ECO; DRC and LVS not run
     - 77,119 (105,864 instances)
     - not measured
   * - :doc:`repeat_01`
     - 8574448, route_11's placed database (probe sessions and ``make cts`` with ``-o``, flow of f4be9cd and c7719ad)
     - the tree stage twice before and twice after the change, the global route stage twice after it, on 4 threads
     - +10.2 (global route)
     - 0
     - +47.0 (global route)
     - +10.0 at FF (global route)
     - not measured
     - not routed
     - 77,119 (105,826 instances)
     - not measured
   * - :doc:`route_12`
     - 8574448; flow of d8704b7 (cts_09) by make from route_11's placed database, release 1.0's ECO; not B0
     - GDS, views, ``signoff run``: FAIL on routing (1 M4 fault), the power goal (17.30 mW) and the record
     - +3.5 (sign-off)
     - 0
     - +40.5 (flow's report)
     - +1.2 at FF, +9.3 at TT, +8.3 at SS (sign-off)
     - 0
     - 0 router violations; sign-off: 1 end-of-line and spacing fault on M4
     - 77,119 (93,579 instances after global route)
     - 12,331 (cells, sign-off)
   * - :doc:`drc_01`
     - 8574448, route_12's routed database (probe sessions), and the floorplan stage with the rail stacks on track
     - ``check_drc`` in boxes, net9287 rerouted in a 50 x 30 um copy; floorplan only for the grid change
     - not timed
     - not timed
     - not timed
     - not timed
     - not measured
     - the fault is a router patch 0.018 from an off-track VSS pad; 0 markers on net9287 after its reroute
     - 77,119
     - 12,331 (cells, sign-off, route_12)
   * - :doc:`repeat_02`
     - 8574448; dc8842d by make from copies of route_13's build folder, 12 threads, beside route_13
     - the tree stage and the global route stage once more each
     - +10.3 (global route)
     - 0
     - +20.4 (global route)
     - +10.0 at FF (global route)
     - 0
     - not routed
     - 77,119 (93,579 instances after global route)
     - not measured
   * - :doc:`route_13`
     - 8574448; dd63e27 (release 1.1) by ``make signoff`` from an empty build folder, begun at dc8842d and resumed at
       the finish stage after the picture fix
     - A0 to GDS with ECO and leakage recovery, views, ``signoff run``, own checks; B0
     - +3.6 (sign-off)
     - 0
     - +19.1 (flow's report)
     - +4.8 at FF, +16.3 at TT, +24.3 at SS (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass; A0 sign-off FAIL on the record and the stale goal row alone; 16.63 mW
       outside the macros
     - 77,119 (86,711 placed cells by sign-off)
     - 12,331 (cells, sign-off)
   * - :doc:`skew_01`
     - 8574448; route_13's tree stage and final databases, route_11's final database (check-clock with its sink
       dump)
     - analysis only: clock arrivals by unit, tree stage against routed
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - skew 26.1 ps on the tree stage's estimate, 48.1 ps routed; branch offsets from 9.5 to about 34 ps
     - 77,119
     - not measured
   * - :doc:`eco_03`
     - 8574448; route_13's routed database and SPEF, branch ``eco_hold`` (probe sessions beside route_14)
     - the ECO's repair session traced step by step; the ECO with a hold cell at each endpoint pin under the margin
     - +3.5 (ECO's extraction)
     - 0
     - +40.6 (ECO's extraction)
     - +7.3 at FF, +9.8 at TT, +9.1 at SS (ECO's extraction)
     - 0
     - 3 / 2 / 2 / 0 violations by pass for 2 nets; the session was killed for memory after its slack table
     - 77,119
     - not measured
   * - :doc:`route_14`
     - 8574448; 84f792f (release 1.1) by one ``make signoff`` from an empty build folder
     - A0 to GDS with ECO and leakage recovery, views, ``signoff run``, own checks; B0; compared with route_13
     - +3.6 (sign-off)
     - 0
     - +19.1 (flow's report)
     - +4.8 at FF, +16.3 at TT, +24.3 at SS (sign-off)
     - 0
     - A0 SIGNOFF PASS inside make (28 groups); every stage equal to route_13's in content
     - 77,119 (86,711 placed cells by sign-off)
     - 12,331 (cells, sign-off)
   * - :doc:`route_15`
     - b8809e5 (reset synchronizers) by ``make signoff`` from an empty build folder; leakage on at 06380b4
     - A0 to GDS with ECO and leakage recovery, ``signoff run``, part of the own checks; B0 lost with the machine
     - +5.1 (flow's report)
     - 0
     - +14.4 (flow's report)
     - +7.8 at FF (sign-off)
     - 0
     - 0 (sign-off); A0 SIGNOFF FAIL, electrical only (one pin 0.03 fF over its capacitance limit at FF)
     - 77,504
     - 12,445 (cells, sign-off)
   * - :doc:`route_16`
     - 4a24ec2 (reset synchronizers); ``make signoff`` of ebaad7e from an empty build folder, then of 37c7fd4 from the ECO on
     - A0 to GDS with ECO (clock-slew buffers in part 2) and leakage recovery, views, ``signoff run``, own checks; B0
     - +10.3 (sign-off)
     - 0
     - +25.4 (flow's report)
     - +7.8 at FF, +15.3 at TT, +25.8 at SS (sign-off)
     - 0
     - 0 (sign-off); A0 SIGNOFF PASS in part 2 (part 1 failed clocks on six clock pins)
     - 77,504 (87,786 placed cells by sign-off)
     - 12,421 (cells, sign-off)
   * - :doc:`skew_02`
     - 4a24ec2; route_16's tree stage and final databases (check-clock with its sink dump, clock path probes, routed
       DEF)
     - analysis only: the sinks at both ends of the skew and the clock nets behind them
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - skew 29.8 ps on the tree stage's estimate, 63.7 ps routed; the late end behind two column 2 leaf nets that
       cross an SRAM (78.5 um of wire for a 22.2 um box) and the ECO's clock-slew buffer
     - 77,504
     - not measured
   * - :doc:`route_17`
     - 4a24ec2; ``make signoff`` of b8792d6 (release 1.3) from an empty build folder, one invocation
     - A0 to GDS with ECO and leakage recovery, views, ``signoff run``, own checks; B0 with the reach-keeping spare
       assignment; A0 equal to route_16's in content
     - +10.3 (sign-off)
     - 0
     - +25.4 (flow's report)
     - +7.8 at FF, +15.3 at TT, +25.8 at SS (sign-off)
     - 0
     - 0 (sign-off); A0 SIGNOFF PASS (28 groups), B0 SIGNOFF PASS (29 groups), check-b0 passes (spare reach 28.6 um)
     - 77,504 (87,786 placed cells by sign-off)
     - 12,421 (cells, sign-off)
   * - :doc:`skew_03`
     - 4a24ec2; route_17's tree stage, global route, routed and final databases; the global routes of route_18 and
       route_19
     - analysis and trials: the own check of clock routes round macros, the split after the global route in three
       versions, the ECO's clock-slew copy on the repair step, the latest leaves of the unbalanced tree
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - check_clock_routes fails on route_17 (7 nets round an SRAM, worst 55.7 um); the split's copies cost 0.049 to
       0.081 mW of clock power on placement parasitics; the latest unbalanced leaf 473.6 ps, behind a 58 ps stage
       across an SRAM
     - 77,504
     - not measured
   * - :doc:`route_18`
     - 4a24ec2; ``make signoff`` of efe7e5d from an empty build folder, stopped after the ECO's repair
     - A0 through the detailed route with the clock detour split after the global route
     - -27.3 (routed, flow's report)
     - -99.1
     - +40.6
     - -3.6 at FF (routed, before the ECO)
     - 0
     - 0 router violations; check_clock_routes passes on the routed database; check-clock 96.9 ps skew and 448.7 ps
       insertion at SS
     - 77,504
     - not measured
   * - :doc:`skew_04`
     - 4a24ec2; route_17's and route_18's routed databases
     - probes: the incremental global route on detoured clock nets, the clock balance on extracted wires in two
       versions, the split on the routed block
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - balance on route_17's routed database: 47 resizes, 392.1-455.9 to 380.2-422.9 ps at SS (check-clock 42.8 /
       422.9 ps on the probe's database)
     - 77,504
     - not measured
   * - :doc:`route_20`
     - 4a24ec2; route_17's stages up to the route, then the split on the routed block of b40a134, stopped in the ECO
     - the split of 9 clock nets round a macro (32 copies), routed and extracted
     - -53.8 (extracted, flow's report)
     - -282.8
     - +33.9
     - -56.7 at SS, -30.5 at FF (extracted)
     - 0
     - 0 router violations; check_clock_routes: the trunk node's net 20.6 um beyond; clk_core 343.8 to 567.4 ps at SS
       (report_clock_tree)
     - 77,504
     - not measured
   * - :doc:`route_21`
     - 4a24ec2; ``make signoff`` of ebb4eeb (release 1.4) on route_17's stages up to the route, ten starts
     - the ECO with the clock balance on the route's extracted wires, the balance once more on the ECO's, leakage
       recovery with a setup repair, finish, views, ``signoff run``, own checks, B0
     - +6.9 (sign-off)
     - 0
     - +25.1 (flow's report)
     - +5.7 at FF, +12.3 at TT, +24.0 at SS (sign-off)
     - 0
     - 0 (sign-off); A0 SIGNOFF PASS (28 groups); check-clock 36.1 / 420.1 ps at SS; check_clock_routes 3 nets, worst
       29.7 um
     - 77,504 (87,787 placed cells by sign-off)
     - 12,426 (cells, sign-off)
