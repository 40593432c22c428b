route_14: make signoff of release 1.1 from an empty build folder, and the repeat of route_13
==============================================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of 84f792f with ``build`` a link to an empty folder under
/var/cache, started 2026-12-24 at 20:56:12, one invocation. 84f792f builds from the same files as dd63e27, route_13's
commit: ``git diff --stat dc8842d 84f792f`` lists only documents, run records, signoff/pending, runs/signoff.csv,
scripts/power_groups.py (not run by the build) and picture.py, which dd63e27 fixed for route_13's second invocation.
runs/signoff.csv held route_13's figures (renewed at bc3684f) and signoff/pending no longer held the power goal's
row.

The run was not alone on the machine. Beside it ran, on 1 to 3 threads unless said: check-clock dumps and database
content dumps for skew_01 and this record, and the eco_03 probe (the ECO's repair step on 3 threads during the
global and detailed route, its detail step on 8 threads from 23:23). At 23:59 the kernel's out-of-memory killer
stopped the eco_03 probe's router session (30 GB) while route_14's sign-off ran its gate-level simulations; the
kernel log names that one process, and route_14 went on (its sign-off passed at 23:59:34). Stage times below are
therefore no cleaner than route_13's, which also shared the machine.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - stage
     - ended, time
     - result, and against route_13
   * - synthesis to detailed placement
     - 21:03, 6.9 min
     - ``1_synth.v`` 89cd4073..., ``2_floorplan.odb`` 67b6f27a..., ``3_1_gpl.odb`` 3d093818..., ``3_place.odb``
       47081cc7...: each bit for bit route_13's
   * - tree
     - 21:11, 7.7 min, 2.4 GB
     - ``4_0_slvt.odb`` a7fb7c02..., ``4_1_tree.odb`` 25194e75..., ``4_cts.odb`` 27c3b840...: bit for bit
       route_13's (the third build of this tree stage with the same bytes); setup +21.8 ps at SS, hold +10.0 ps
       at FF
   * - global route
     - 21:27, 15.8 min, 3.5 GB
     - ``5_1_grt.odb`` 7b9aa720... (route_13: a6540dd7..., the same 89,759,491 bytes); its content dump
       (``scripts/db_content.tcl``, 1,309,719 lines) equal to route_13's; slack report equal (setup +10.3 /
       +20.4 ps at SS, hold +10.0 ps at FF); hold buffers 95 / 1,464 / 6
   * - detailed route
     - 22:57, 91.2 min, 34.1 GB
     - violations by pass 21,028 / 2,100 / 1,102 / 25 / 0 and wire 557,734 um, the log equal to route_13's but for
       times; ``5_route.odb`` d1e195f1... (route_13: 48e0f1e1...), its content dump with every wire
       (``DUMP_WIRES=1``, 1,507,832 lines) equal to route_13's; ``5_route.spef`` equal to route_13's but for its
       ``*DATE`` line; extracted setup +3.5 ps at SS, hold +1.2 ps at FF
   * - ECO
     - 23:20, 3.8 min repair, 19.1 min route, 31.5 GB
     - as route_13: ``eco: worst hold before the repair 1.2 ps``, ``after the repair 7.2 ps``, ``0 nets
       rerouted``, ``1 signal nets without wires``, 3 / 2 / 2 / 0 violations by pass, ``worst hold 0.9 ps over
       the corners on the extracted wires, margin 5 ps``; slack report and ``5_eco.spef`` (but for ``*DATE``)
       equal to route_13's
   * - leakage recovery
     - 23:36, 15.8 min, 4.5 GB
     - 40 SL to L and 50,352 L to R; standard-cell leakage at SS 1.058 to 0.696 mW; hold 4.8 ps over the
       corners, as route_13
   * - finish and views
     - 23:47, about 11 min
     - ``6_final.v`` 759be8db... (route_13's); ``6_final.def`` equal to route_13's; ``6_final.spef`` equal but
       for ``*DATE``; ``6_final.gds`` equal to route_13's with the dates of its library and structure records
       zeroed (``scripts/gds_content.py``: b3f56c3a... for both, 13,245,966 records); the final database's content
       dump with wires (1,637,884 lines) equal to route_13's; setup +3.6 ps (clk_core) and +19.1 ps (clk_noc) at
       SS, hold +4.8 ps at FF; views check 0 failed; the layout picture byte for byte ``route_13.png``

So the flow repeats from the placed database to the GDS: every stage of route_14 gives route_13's design, wires,
parasitics, GDS and reports. The tree stage and everything before it repeat byte for byte; from the global route
on, the database files differ only in what the content dumps leave out (object ids and the order they are given
in), and the SPEF and GDS files only in their dates.

A0 sign-off
-----------

``signoff run signoff/cgra_tile.toml -j 12`` inside make (``build/signoff/cgra_tile/report.json``), 23:47 to
23:59::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=12331 wire_length_um=5.5773e+05 power_mw=85.901 period_ns=1 setup_slack_ns=0.003584
   hold_slack_ns=0.004776 timed_endpoints=60519 exceptions=22 excepted_endpoints=656 max_delays_ns=0.9
   power_outside_macros_mw=16.633

Every group passed: design, bench, size, placement, structure, equiv, coverage, crossings, grid, parasitics,
electrical, slack, corners, lvs, macros, gatesim, power, exceptions, clocks, constrained, sdc, ir, routing, rtl,
drc, mutants, goals and record. Of the 95 figures in report.json, 94 equal route_13's; the one that differs is
the RTL simulation's run time (4.559 against 5.485 s). So: setup +3.584 ps at SS, hold +4.776 ps at FF, power
85.90 mW of which 16.633 mW outside the macros (goal 16.8), cell area 12,331.3 um2, 557,735 um of wire, IR drop
2.22%, 0 router violations, 0 DRC violations, bench 6.208 ops/cycle.

Own checks
----------

check-floorplan passes (9 chains of 1,737 to 1,741 flops and one of 680, 2,166 unused spares, 2.315%, farthest
logic 24.8 um), check-vt passes (0.1% SLVT), reset-x passes on the synthesized and on the final netlist, scan-sim
passes. check-clock fails as in route_13::

   FAIL clock_skew                   48.1 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              428.1 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  15.7 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  11.5 ps          within 30.0 ps   clk_noc at fast, 152 registers

Both misses stand in signoff/pending; skew_01 gives their cause.

B0
--

``make b0`` inside ``make signoff``, on route_14's A0 final database, 00:09 to 01:15 (B0's ECO route ended 00:29):

- ECO: 22 spares used (one SDFHx1), ``B0 router violations: 0``.
- check-b0: 0 cells added, removed, moved or swapped; 22 spares (at most 30); 2,144 free spares (2.29%), farthest
  logic 24.8 um; the XOR of 17 base layers against A0's GDS passes (0 shapes differ). The bad inputs (a moved and a
  swapped cell) fail as they should, in the cell check and in the XOR.
- b0-own: reset-x passes on B0's synthesized and final netlists, scan-sim passes through B0's final netlist; the
  views check passes (0 failed).
- Sign-off inside make (``build/b0/signoff/report.json``)::

     SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  99 of its 100 figures equal route_13's B0 (the other is the RTL simulation's run time): setup +4.046 ps at SS,
  hold +4.776 ps at FF, power 85.904 mW of which 16.637 mW outside the macros, 558,399 um of wire, IR drop 2.22%,
  0 router violations. B0's SPEF equals route_13's B0 but for its date, and its GDS equals route_13's B0 with the
  dates zeroed (3c2a18cf..., 13,254,958 records); B0's final database dumps equal to route_13's B0 with every wire
  (1,638,472 lines).
- b0-clock: skew 48.1 ps and insertion 429.1 ps on clk_core at SS, stream registers 15.7 ps at SS and 11.5 ps at
  FF, as route_13's B0; skew and insertion fail and stand in signoff/pending (``b0_clock_skew``,
  ``b0_clock_insertion``). This failure ended ``make signoff`` at 01:15:06 with ``make: *** [Makefile:56:
  signoff] Error 1``, after 4 h 19 min of make.

Release bars
------------

``signoff run ... --release`` on route_14's databases, in a second clone of 84f792f whose ``build`` is route_14's
build folder, each with its own ``--out``:

- A0 (``-j 4``, 00:34 to 01:00, beside B0's sign-off)::

     SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  report.json: ``"verdict": "PASS"``, ``"release": true``.
- B0 (``-j 8``, 01:16 to 01:38, alone)::

     SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  report.json: ``"verdict": "PASS"``, ``"release": true``, setup 0.004046 ns and hold 0.004776 ns as inside make.

``lock`` is not applicable in a clone under /var/cache, where no lock lies beside it.

The ECO's hold margin
---------------------

As in route_13, the ECO left the SRAM write enable of bank 3 in column 3 at +0.9 ps at FF, under its 5 ps
margin, and sign-off reads +4.8 ps there after the leakage recovery. The fix is eco_03 (branch ``eco_hold``), not
in this build.

A CI rehearsal of f41a63b in a clean clone with an empty HOME (``.ci/run``), 01:38 to 01:50, ended ``ci: 2 passed,
0 failed``.
