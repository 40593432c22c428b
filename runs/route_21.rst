route_21: release 1.4, the ECO's clock balance on route_17's routed database
============================================================================

One clone of /work/main under /var/cache (``/var/cache/qinghai/rel20``), ``build`` a link to a folder that held
copies of route_17's stages up to the route: ``1_synth.v`` to ``5_route.odb`` and ``5_route.spef`` with their stamps,
logs and reports. No input of those stages has changed since b8792d6 (release 1.3), so the content stamps took them
as done, and every stage from the ECO on ran anew. ``make signoff FLOW_THREADS=12`` was started ten times in that
clone, each after a fast-forward; the first nine were stopped or failed at the stage named below, and make reused
what the ones before had built where its inputs had not changed. The tenth, of ebb4eeb, is the release run: its
ECO is the eighth start's (473e92e, whose ECO inputs ebb4eeb keeps), and it ran every stage from the new clock stage
on. route_20 (the split of clock nets on the routed block) ran in the same clone before.

Starts before the release run
-----------------------------

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what it ran
     - what came out
   * - 1, 08:17
     - de910ee
     - the ECO with the clock balance (aim 423 ps, window 43 ps) on route_17's routed database
     - balance: 47 resizes, 380.2 to 422.9 ps on the route's wires; 2 clock-slew copies at their pins' centre, 7 hold
       cells, 101 nets taken up, no threshold swap; ECO route 20.5 min, 32.0 GB, violations by pass 419 / 20 / 9 / 0.
       On ``5_eco.odb`` with its SPEF: setup -2.3 ps at SS (``g_col[2]...u_pe_top.active_reads[3]``), hold +3.4 ps at
       FF; check-clock 387.1 to 433.2 ps (46.2 / 433.2 ps); check-clock-routes on a DEF of it, 4 nets (worst 35.6 um).
       Stopped in the leakage stage, which cannot repair setup.
   * - 2, 08:49
     - c0a31a1
     - the leakage stage with a setup repair by threshold swaps first
     - it read the worst setup as 88.2 ps (the first path group's, not the least) and did not repair; stopped
   * - 3 to 7, 09:02 to 09:18
     - 14983f5, a156858, d9ba5c4, 7a96287, b062216
     - a stage after the route that has the incremental global router take up the 9 clock nets whose guides run
       more than 20 um beyond their pins' spanning tree round a macro, marking each by its driver: a swap of size
       and back; one site aside and back; a mirror in place; a mirror and a step aside and back; a step of one or
       two sites that stays (fillers out)
     - in starts 3 to 6 every guide came out of the global route as before, so each was stopped in its detailed
       route or before it. In start 7 five drivers had no free site one or two sites aside (decaps fill the gaps);
       of the four that moved, only ``clknet_leaf_10_clk_core_tap_column3_net`` came back over its SRAM. Stopped;
       the stage is ``scripts/clock_reroute.tcl``. (d9ba5c4's message calls the commit before it "e1f..."; it is
       a156858.)

Against the balance's reading on the route's wires, the first start's ECO moved the sinks (check-clock's sink dump
of ``5_eco.odb`` with its SPEF against that of the balance's probe database with route_17's SPEF, skew_04):

- +3.2 to +3.9 ps almost everywhere, and about +9 ps in column 3: ``clock_balance_clk_core_20``, fed by the trunk
  node's net, was resized, so the ECO took that net up and laid it again without the trunk's spacing rule;
- -32 to -22 ps below ``clknet_leaf_22`` and ``clknet_leaf_23`` of column 2, whose resized drivers the ECO moved,
  after which the incremental route laid both nets over their SRAM;
- +40 ps at column 0's ``drain_cmd_q`` and ``has_room`` registers, behind a clock-slew copy placed at the centre of
  its three pins and fed from the leaf's input net, which then carried the long wire.

14983f5 leaves the buffers that the trunk feeds out of the balance and puts a clock-slew copy beside the cell that
it copies; 473e92e lowers the balance's aim to 420 ps within 42 ps.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what it ran
     - what came out
   * - 8, 09:25
     - 473e92e
     - the ECO (kept by the release run) and the leakage stage
     - balance: 93 resizes, 380.1 to 420.0 ps on the route's wires; the same 2 clock-slew copies, now beside their
       leaves; 7 hold cells; 172 nets taken up. ECO route ended 09:52. On ``5_eco.odb`` with its SPEF: setup -4.7 ps at
       SS (the same endpoint), hold +2.6 ps at FF; check-clock 384.0 to 429.7 ps (45.7 / 429.7 ps), 42 sinks over
       428.1 ps, all in ``g_store`` entries of column 1's top PE. The leakage stage's setup repair
       (``repair_timing -sequence vt_swap``) stopped its session with signal 11 inside ``dbInst::swapMaster``
   * - 9, 09:55
     - 2c0b3f7
     - the leakage stage, its setup repair by the database's own swaps
     - 10 cells L to SL, setup -4.7 to +11.0 ps at SS; stopped during the recovery for the stage below
   * - 10, 10:03
     - ebb4eeb
     - the new stage 5_4_clock (the balance again on the ECO's extraction), then everything after it
     - the release run, below

Probe sessions on route_17's routed database (two and four threads) on the ways to mark a net for the incremental
global router: a driver swapped to another size and back and left one site aside had its net laid over the SRAM
(``clknet_leaf_23_clk_core_tap_column2_net``: 22.8 um of guide against a 22.6 um tree), and so did a driver moved
one site alone (``clknet_leaf_10_clk_core_tap_column3_net``, 30.8 against 32.4 um); a swap of size and back with a
step aside and back, a mirror with a swap, a swap alone, the net's guides removed, or its loads connected again,
left the guides as they were or the net without guides.

The release run (tenth start, ebb4eeb)
--------------------------------------

Started 10:03:43, after the eighth start's ECO (09:25 to 09:52).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - ECO (eighth start)
     - 09:31 repair, 09:52 route
     - balance 93 resizes, 392.1-455.9 to 380.1-420.0 ps on the route's wires (3 passes); clock-slew copies of
       ``clkbuf_leaf_32_clk_core_tap_column0_net_regs`` and ``clkbuf_leaf_33_clk_core_tap_column2_net_regs`` for three
       register pins each (81 to 84 ps at TT); 7 hold cells; 172 nets taken up; no threshold swap
   * - clock balance on the ECO's extraction (5_4_clock)
     - 10:25, 19.8 min, 34.2 GB
     - 56 resizes, 384.0-429.7 to 384.0-420.0 ps on the ECO's wires (3 passes); 89 nets taken up; check-clock on
       ``5_4_clock.odb`` with its SPEF: 384.0 to 420.1 ps (36.1 / 420.1 ps); setup -4.7 ps at SS on
       ``active_reads[3]`` (as after the ECO), hold +2.6 ps at FF
   * - leakage recovery
     - 10:34, 10.8 min, 4.5 GB
     - setup repair: 10 cells L to SL, -4.7 to +5.5 ps at SS; then 36 SL to L and 51,299 L to R, standard-cell
       leakage at SS 1.071 to 0.702 mW; hold 5.7 ps over the corners; shift mode setup 88.2 ps at SS
   * - finish, views
     - 10:38, 10:43
     - views check 0 failed

A0 sign-off inside make, 10:43 to 10:56::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Against route_17's 95 figures, those that changed: setup +6.932 ps at SS (route_17 +10.317), hold +5.691 ps at FF
(+7.816), +12.281 ps at TT (+15.282) and +23.955 ps at SS (+25.803), both modes; power 86.035 mW (85.992), of which
16.765 mW outside the macros (16.722; goal 16.8) and 5.484 mW in the clock (5.435); 87,787 placed cells (87,786), cell
area 12,425.9 um2 (12,421.4), 560,358 um of wire (560,505), IR drop 1.890% (1.888%), 60,197 stock DRC markers
(60,169), sign-off's clock skew 36.1 ps (63.0) and port skew 12.2 ps (16.4), worst register clock pin slew 45.22 ps at TT
(45.95). Router violations, DRC, LVS
opens and shorts, slew and capacitance misses stay at zero.

Own checks inside make: check-floorplan passes (2,242 unused spares, 2.369% of 94,655 instances, farthest logic
25.1 um), check-vt passes (67 SLVT cells, 0.1%), reset-cones, reset-x on both netlists and scan-sim (nine chains)
pass. check-clock fails on the plan's targets::

   clk_core slow    13963    384.0    420.1     36.1      420.1   16 from 384.7 to 416.4
   clk_core fast    13963    233.2    265.0     31.7      265.0   16 from 239.4 to 255.5
   FAIL clock_skew                   36.1 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              420.1 ps         limit 350.0 ps   clk_core at slow

The stream registers of clk_noc lie within 14.0 ps at SS and 8.3 ps at FF. check-clock-routes fails::

   FAIL clock_routes 3 clock nets go round a macro, worst 29.7 um beyond their pins' spanning tree
   (clknet_leaf_10_clk_core_tap_column3_net), limit 20 um

The three are ``clknet_leaf_10_clk_core_tap_column3_net`` (29.7 um), ``clknet_leaf_32_clk_core_tap_column3_net_regs``
(26.3 um) and ``clknet_2_1_0_clk_core_tap_column1_net`` (25.8 um). Of route_17's seven, the balances resized the
drivers of five, the ECO four and the clock stage one, so the routes laid those nets anew: four came back over their
SRAMs and ``clknet_2_1_0`` did not; the two whose drivers were not resized kept their detours.
check-clock-routes-bad passes.

The layout picture is ``route_21.png``.

B0
--

``make b0`` inside the same make, 11:05 to 12:17, on the tenth start's A0 final database: the same 29 spares as
route_17's B0 (one flop), 28 new nets and 67 rerouted, zero router violations, ECO 19.9 min and 33.0 GB; check-b0
(``B0 GATES CHECK PASS``: 0 cells added of 335,993 instances, 2,213 free spares, farthest logic 28.6 um from a free
spare of some type) and the 17 base layers' XOR against A0's GDS pass, as do the bad cases of check-b0; views check
0 failed. B0 sign-off inside make::

   SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +6.928 ps at SS, hold +5.690 ps at FF, +12.281 ps at TT, power 86.040 mW, 16.770 mW of it outside the macros,
561,331 um of wire, IR drop 1.890%, LVS 0 of 86,344 nets open, worst register clock pin 45.21 ps at TT. B0's own
checks (reset cones on its synthesized netlist, reset-x on both its netlists, scan shift through its final netlist)
pass; b0-clock fails as A0's checks do::

   clk_core slow    13963    386.2    422.3     36.1      422.3   16 from 386.8 to 418.5
   clk_core fast    13963    235.1    266.6     31.5      266.6   16 from 241.1 to 257.1
   FAIL clock_skew                   36.1 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              422.3 ps         limit 350.0 ps   clk_core at slow
   FAIL clock_routes 3 clock nets go round a macro, worst 29.7 um beyond their pins' spanning tree
   (clknet_leaf_10_clk_core_tap_column3_net), limit 20 um

The stream registers lie within 13.1 ps at SS and 9.1 ps at FF. make ended at 12:17 with an error, since check-clock
and check-clock-routes failed on A0 and on B0.

After the run
-------------

aa6a7da adds to check-clock two lines that compare clk_core at SS with the figures already given for
it, release 1.1's 48.1 ps of skew and 428.1 ps of insertion (429.1 ps on B0), so that a later layout cannot read
worse unnoticed. The release run's check-clock predates them; run from the commit that adds them on the final
databases with their SPEF, one thread each:

- route_17's A0 (release 1.3): ``FAIL clock_skew_given 63.7 ps given 48.1 ps``, ``FAIL clock_insertion_given 456.0 ps
  given 428.1 ps``;
- route_21's A0: ``PASS clock_skew_given 36.1 ps given 48.1 ps``, ``PASS clock_insertion_given 420.1 ps given 428.1
  ps``;
- route_21's B0 (``CHECK_CLOCK_GIVEN_INSERTION=429.1``): ``PASS clock_skew_given 36.1 ps given 48.1 ps``, ``PASS
  clock_insertion_given 422.3 ps given 429.1 ps``.

Record and release bars
-----------------------

In a second clone at 65cab55 (its ``signoff/`` equal to ebb4eeb's but for ``signoff/pending``) with ``build`` a link
to this run's folder, each run with its own ``--out``:

- ``signoff run signoff/cgra_tile.toml --record -j 4`` (11:30 to 12:01, beside B0's sign-off inside make): SIGNOFF
  PASS, 27 groups (``record`` not applicable in a recording run), A0's rows of ``runs/signoff.csv`` (cell area, hold,
  power, power outside the macros, setup and wire changed from route_17's).
- ``signoff run signoff/cgra_tile.toml --release -j 4`` (11:30 to 12:02): ``SIGNOFF PASS cgra_tile: 28 passed``,
  report.json ``"verdict": "PASS"``, ``"release": true``.
- ``signoff run signoff/cgra_tile_b0.toml --record -j 6`` (12:16 to 12:41, beside the next one and B0's own clock
  checks): SIGNOFF PASS, 28 groups, B0's rows of ``runs/signoff.csv`` (cell area, hold, power, power outside the
  macros, setup and wire changed from route_17's).
- ``signoff run signoff/cgra_tile_b0.toml --release -j 6`` (12:16 to 12:42): ``SIGNOFF PASS cgra_tile_b0: 29
  passed``, report.json ``"verdict": "PASS"``, ``"release": true``, setup 0.006928 ns and hold 0.00569 ns as inside
  make.

CI rehearsal
------------

``.ci/run`` of ebb4eeb in a clean clone with an empty HOME, 10:25 to 10:37 beside A0's leakage stage and views:
``ci: 2 passed, 0 failed`` (11.7 min). Again of b50dcc4 (this record's last commit before this line, with the
given-figure lines of check-clock), alone, 12:44 to 12:58: ``ci: 2 passed, 0 failed`` (14.0 min).
