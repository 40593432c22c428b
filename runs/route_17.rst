route_17: release 1.3, one make signoff from an empty build folder
===================================================================

``make signoff FLOW_THREADS=12`` in a clean clone under /var/cache with ``build`` a link to an empty folder,
started 2026-12-25 at 21:08:19 from a4702f6 (release 1.2's last commit). At 21:09:44, during synthesis, the clone
was fast-forwarded to b8792d6, whose only change to the build is ``flow/cgra_tile/b0_cones.py`` (B0's spare
assignment, read by ``make b0`` alone) and a comment in ``mk/b0.mk``. So every stage ran the files of b8792d6: the RTL
of 4a24ec2 and release 1.2's A0 flow (37c7fd4). make ended at 01:25:18 with an error, since check-clock failed on
A0 and on B0 as expected. The machine ran nothing else heavy beside it: single-thread probe sessions of skew_02
during the first stages, a CI rehearsal during A0's own checks, and the recording and release sign-offs of A0 once
B0's ECO route had ended.

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis to detailed placement
     - 21:15
     - ``1_synth.v`` equal to route_16's; ``2_floorplan.odb``, ``3_1_gpl.odb`` and ``3_place.odb`` equal to route_16's
       byte for byte
   * - tree
     - 21:24, 8.7 min, 2.3 GB
     - ``4_0_slvt.odb``, ``4_1_tree.odb`` and ``4_cts.odb`` equal to route_16's byte for byte
   * - global route
     - 21:44, 19.5 min, 3.5 GB
     - log equal to route_16's but for run times; the database differs by 12 bytes, and its content dump
       (``scripts/db_content.tcl``) equals route_16's
   * - detailed route
     - 23:08, 84.0 min, 33.6 GB
     - violations by pass as in route_16, ending at 0; log equal to route_16's but for run times
   * - ECO
     - 23:12 repair, 23:30 route (17.7 min, 31.4 GB)
     - the two clock-slew buffers, six hold cells and one threshold swap of route_16 part 2; ``16 nets
       rerouted``; violations by pass 65 / 5 / 4 / 0; hold 6.2 ps over the corners on the extracted wires
   * - leakage recovery, finish, views
     - 23:40 (10.6 min, 4.5 GB), 23:45, 23:49
     - standard-cell leakage at SS 1.069 to 0.702 mW; views check 0 failed

The final database is route_16's: ``6_final.def`` and ``6_final.v`` are equal byte for byte, ``6_final.spef`` differs
only in its ``*DATE`` line, and ``scripts/gds_content.py`` gives both GDS files the same MD5 with dates zeroed
(08e3167a..., 13,364,561 records). The layout picture (route_17.png) is equal to route_16's.

A0 sign-off inside make, 23:49 to 23:59::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its 95 figures equal route_16's but for the RTL simulation's run time: setup +10.317 ps at SS, hold +7.816 ps at FF,
power 85.992 mW of which 16.722 mW outside the macros, cell area 12,421 um2, 87,786 placed cells, 560,505 um of wire,
IR drop 1.89%, worst register clock pin 45.95 ps at TT.

Own checks inside make: check-floorplan passes (2,242 unused spares, 2.369%, farthest logic 25.1 um), check-vt passes
(0.1% SLVT), reset-cones, reset-x on both netlists and scan-sim pass, check-clock fails as on route_16::

   clk_core slow    13963    392.3    456.0     63.7      456.0   16 from 392.3 to 430.8
   FAIL clock_skew                   63.7 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              456.0 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  13.9 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  8.3 ps           within 30.0 ps   clk_noc at fast, 152 registers

B0
--

``make b0`` inside ``make signoff`` from about 00:09:

- Patch: the same cones and mapping as route_16 (29 spares: 4 AND2x2, 2 AO22x1, 3 AOI22x1, 3 INVx1, 2 NAND2x1,
  2 NOR2x1, 8 OAI22x1, 4 OR2x2 and one SDFHx1). Against route_16's patch, three gates sit on other spares
  (``b0_cones.log`` gives each choice made for the reach): an OAI22x1 on ``spare_0_OAI22x1_9``, 26.2 um from its
  registers, in place of ``spare_21_OAI22x1_9`` at 19.7 um, an OR2x2 on ``spare_0_OR2x2_5`` at 25.4 um in place of
  ``spare_21_OR2x2_26`` at 20.6 um, and an inverter on ``spare_33_INVx1_17`` in place of ``spare_33_INVx1_32`` of
  the same cluster. The edits equal those that the same step gave on route_16's patch inputs when b8792d6 was
  tested.
- ECO: 28 new nets, 67 nets rerouted, none for pin access, 18.6 min and 32.5 GB; ``B0 router violations: 0``;
  setup +7.5 ps (clk_core) and +25.2 ps (clk_noc) at SS, hold +7.8 ps at FF in the flow's report.
- check-b0 passes, with the reach that route_16 missed::

     PASS spares_used          29 spares (at most 30): 4 AND2x2, 4 OR2x2, 8 OAI22x1, 3 INVx1, 2 AO22x1, 2 NAND2x1, 2 NOR2x1, 3 AOI22x1, 1 SDFHx1
     PASS spare_share          2213 free spares in 94654 instances, 2.34% (2%)
     PASS spare_reach          15 types, farthest logic 28.6 um from a free spare of some type (30 um)
     B0 GATES CHECK PASS
     XOR PASS

- check-b0-bad fails the moved and swapped cells as it should, b0-own passes (reset-cones, reset-x on B0's
  synthesized and final netlists, scan shift through B0's final netlist), and the views check passes (0 failed).
- Sign-off (``build/b0/signoff/report.json``), ended 01:25::

     SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  Setup +7.465 ps at SS (column 2's bottom PE ``head[47]`` to column 1's ``head[81]``), hold +7.816 ps at FF,
  power 85.996 mW of which 16.726 mW outside the macros, 561,474 um of wire, IR drop 1.89%, worst register clock pin
  45.95 ps at TT, worst load 20.34 fF against 23.04 at FF, DRC deck passed with 60,219 markers in the rules that
  stock blocks break, LVS 0 opens in 86,343 nets, gatesim 24 of 24.
- b0-clock fails as A0's check-clock does: skew 64.3 ps and insertion 456.6 ps on clk_core at SS (45.3 and 281.0 ps
  at FF); the stream registers lie within 13.1 ps at SS and 9.1 ps at FF.

Record and release bars
-----------------------

In a second clone at 97cd4e1 (its ``signoff/`` equal to b8792d6's) with ``build`` a link to this run's folder, each
run with its own ``--out``:

- ``signoff run signoff/cgra_tile.toml --record -j 4`` (00:43 to 01:19): SIGNOFF PASS, 27 groups (``record`` not
  applicable in a recording run), A0's rows of ``runs/signoff.csv``.
- ``signoff run signoff/cgra_tile.toml --release -j 4`` (00:43 to 01:19): ``SIGNOFF PASS cgra_tile: 28 passed``,
  report.json ``"verdict": "PASS"``, ``"release": true``.
- ``signoff run signoff/cgra_tile_b0.toml --record -j 6`` (01:25 to 01:50, beside the next one): SIGNOFF PASS, 28
  groups, B0's rows of ``runs/signoff.csv`` (setup, power and wire changed from route_16's; A0's rows are unchanged).
- ``signoff run signoff/cgra_tile_b0.toml --release -j 6`` (01:25 to 01:50): ``SIGNOFF PASS cgra_tile_b0: 29
  passed``, report.json ``"verdict": "PASS"``, ``"release": true``, setup 0.007465 ns and hold 0.007816 ns as inside
  make.

CI rehearsal
------------

``.ci/run`` of 97cd4e1 in a clean clone with an empty HOME, 00:07 to 00:19 beside A0's own checks: ``ci: 2 passed,
0 failed``. Again of be9ef6f (this record's first commit), alone, 01:56 to 02:08: ``ci: 2 passed, 0 failed``.
