route_13: make signoff of the release 1.1 commit
=================================================

``make signoff FLOW_THREADS=12`` in a clean clone of dc8842d with ``build`` a link to an empty folder under
/var/cache, started 2026-12-24 at 15:10:40. It ran A0 from synthesis through the new tree stage, the ECO with its
5 ps hold margin and the leakage recovery, and stopped at 18:08 in the finish stage: the GDS was written, but the
layout picture failed with ``KeyError: 'BUFx4f_ASAP7_75t_R'``, because picture.py sized cells from the L and SL LEFs
only, and the leakage stage had brought RVT cells. dd63e27 adds the RVT LEF to picture.py and changes no other
file that the build reads (``git diff dc8842d dd63e27`` on flow, mk, Makefile, constraints, rtl, signoff, eco,
tb, tests, model and .ci: picture.py alone, and scripts/power_groups.py, which the build does not run). The clone
was moved to dd63e27 and ``make signoff FLOW_THREADS=12`` started again at 18:14 in the same build folder. Make
found placement to leakage recovery up to date by the content of their inputs and began at the finish stage,
whose stamp covers picture.py. So route_13 is dd63e27's build, made in two invocations, and not one
``make signoff`` from an empty folder. The repeats of the tree and global route stages
(repeat_02) ran beside it under ``nice``, and a helper session traced route_12's M4 fault (drc_01) on 4 threads.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 6.4 min
     - ``3_place.odb`` 47081cc7..., bit for bit route_11's and route_12's
   * - tree
     - 8.6 min, 2.3 GB
     - setup +21.8 ps at SS, hold +10.0 ps at FF; hold buffers 84 on scan inputs only, 1,430 on functional pins,
       6 on both; ``4_1_tree.odb`` equal to route_12's (10 threads)
   * - global route
     - 18.8 min, 3.5 GB (repeat_02 ran beside it)
     - 0 overflow, 698,342 um; before repair setup -124.2 ps at SS on 131 endpoints; after repair setup +10.3 ps
       (clk_core) and +20.4 ps (clk_noc) at SS, hold +10.0 ps at FF; hold buffers 95 / 1,464 / 6. The same
       figures as route_12's
   * - detailed route
     - 88.1 min, 33.8 GB
     - violations by pass 21,028 / 2,100 / 1,102 / 25 / 0 (DRT-0199), as route_12's; 557,734 um;
       extracted setup +3.5 ps at SS, hold +1.2 ps at FF
   * - ECO
     - 4.3 min repair, 22.6 min route, 31.5 GB
     - ``eco: worst hold before the repair 1.2 ps``, ``0 nets rerouted``, ``0 threshold swaps; 1 signal nets without
       wires``; the router took up that one net (3 / 2 / 2 / 0 violations by pass); extracted hold +0.9 ps at FF, +9.8 ps
       at TT, +9.1 ps at SS, setup +3.5 ps at SS. The 5 ps margin was not reached (see below)
   * - leakage recovery
     - 18.8 min with the shift-mode pass
     - 61,810 candidates with 10 ps of setup at SS, 19 rounds of undoing; 40 SL to L and 50,352 L to R kept;
       standard-cell leakage at SS 1.058 to 0.696 mW; slew and capacitance violators 0 before and after; hold 4.8 ps
       over the corners, shift mode setup +382.9 ps at SS
   * - finish and views (second invocation, from 18:14)
     - about 8 min
     - setup +3.6 ps (clk_core) and +19.1 ps (clk_noc) at SS, hold +4.8 ps at FF in the finish stage's report;
       GDS written, picture drawn (``route_13.png``), ``views check: 0 failed``

A0 sign-off
-----------

``signoff run signoff/cgra_tile.toml -j 12`` inside make (``build/signoff/cgra_tile/report.json``)::

   FAIL  goals        4 of 5 items passed
         fail pending/power_outside_macros_mw: nothing fails under the pending row
              cgra_tile:goals:power_outside_macros_mw: remove the row
   FAIL  record       13 of 17 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_outside_macros_mw
         fail cell_area_um2: 12331, recorded as 13748 (within 275)
         fail power_mw: 85.901, recorded as 89.034 (within 1.78)
         fail wire_length_um: 5.5773e+05, recorded as 5.4443e+05 (within 1.09e+04)
   SIGNOFF FAIL cgra_tile (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Both failures are the project's bookkeeping: the goal passed (``power_outside_macros_mw | 16.633 (at most
16.8)``) while its pending row was still listed, and runs/signoff.csv held release 1.0's figures. Every other group
passed. The main lines:

- slack: setup +3.584 ps at SS (``g_col[1].u_column.u_pe_bot.head[70]$_DFF_P_/QN`` to
  ``g_col[2].u_column.u_pe_bot.head[60]$_DFF_P_/D``); hold +4.776 ps at FF
  (``g_col[3].u_column.g_bank[3].u_bank.sram_write$_SDFF_PN0_/QN`` to that bank's SRAM ``we_in``), +16.3 ps at
  TT, +24.3 ps at SS, the same in the shift mode.
- electrical: 0 pins over at any corner; worst slew 316.8 ps at SS (limit 320), worst capacitance 22.3 fF at FF
  (limit 23.04).
- clocks: worst clock-pin slew 36.3 ps at TT; port skew 22.0 ps on clk_noc at SS (limit 45.5).
- routing: 0 violations, 0 opens of 85,309 signal nets, 0 shorts, no net above M7. DRC: the deck's 258 rules ran
  (58,766 markers in rules that stock blocks break too, not judged). LVS: 0 shorts, 0 of 85,311 nets open.
- IR drop 2.22% on VSS (14.0 mV), 1.87% on VDD. Power 85.90 mW, of which 69.27 mW in the macros (estimate).
- bench 6.208 ops/cycle; mutants 28 of 30 and 18 of 20; coverage 99.52% of lines and 99.02% of branches; gate-level
  runs 22 of 22.

Power by group, from ``scripts/power_groups.py`` on sign-off's ``power/instances.tsv`` (route_11's for release
1.0)::

   group                          route_11             route_13
                                  cells    mW          cells    mW
   clock tree and dummy loads      7,605   7.478        3,445   5.095
   clock gates                       450   0.280          450   0.278
   flops                          14,643   6.827       14,643   6.875
   hold buffers                    9,518   0.167        1,565   0.072
   other logic                    66,773   5.018       66,608   4.314
   outside the macros                     19.771               16.633
   standard-cell leakage                   1.346                0.728

Own checks
----------

check-floorplan passes (9 chains of 1,737 to 1,741 flops and one of 680, 2,166 unused spares, 2.315%, farthest
logic 24.8 um), check-vt passes (0.1% SLVT), reset-x passes on the synthesized and the final netlist, scan-sim
passes on all nine chains of the final netlist. check-clock fails::

   FAIL clock_skew                   48.1 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              428.1 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  15.7 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  11.5 ps          within 30.0 ps   clk_noc at fast, 152 registers

clk_core has 3,298 buffers, 0 dummy loads and 441 gates for 13,957 sinks, 14 levels deep (route_11: 6,546
buffers, 847 dummy loads). Both misses stand in signoff/pending with route_13's figures.

The ECO's hold margin
---------------------

The ECO is to keep 5 ps of hold at SS, TT and FF. Its repair session read the route's parasitics and found one
endpoint below that, at +1.181 ps at FF::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% | 1.181 | 0.000 | g_col[3].u_column.g_bank[3].u_bank.u_sram.u_macro/we_in
       final |  0 |  0 | 0 | +0.0% | 7.240 | 0.000 | g_col[2].u_column.u_pe_top.g_store[7].entry_value[38]$_DFF_P_/SI
   eco: worst hold after the repair 7.2 ps, estimated on the new nets
   eco: 0 nets rerouted
   eco: 0 threshold swaps; 1 signal nets without wires

The repair resized nothing and added no buffer, yet the endpoint's slack moved from 1.2 to above 7.2 ps. The saved
repair (``5_2_eco_repair.odb``) has one signal net without a wire, ``_003391_``, from
``sram_write$_SDFF_PN0_/QN`` to an inverter and a spare's SI, which is the net on that path; in ``5_route.odb``
every signal net has its wire. The session also warned ``EST-0027 no estimated parasitics. Using wire load
models.`` So the 7.2 ps was most likely timed on a net whose wire the session had taken away, and the repair stopped
on a false figure. This is read from the databases and logs; the tool's source is not installed here. The detail
step then routed that one net again (3 / 2 / 2 / 0 violations by pass, 22.6 min, 31.5 GB), and the ECO ended at
+0.9 ps at FF. After the leakage recovery, whose swaps slow the cells they touch, sign-off read +4.8 ps at that
pin: 0.2 ps short of the margin. Which swaps gave the 3.9 ps was not traced. The fix, not made in release 1.1, is to
judge the repair only on nets that have wires, or to read the SPEF again after its moves.

B0
--

``make b0`` inside ``make signoff``, on route_13's A0 final database, 18:45 to 19:54:

- ECO: 22 spares used (one SDFHx1), mapped in 29 cells and kept at 22 of at most 30; 21 new nets, 58 nets rerouted,
  none for pin access; ``B0 router violations: 0``. Flow's report: setup +4.0 ps (clk_core) and +18.6 ps (clk_noc)
  at SS, hold +4.8 ps at FF.
- check-b0: 0 cells added, removed, moved or swapped; 2,144 free spares (2.29%), farthest logic 24.8 um; the XOR of
  17 base layers against A0's GDS passes (0 shapes differ). The bad inputs (a moved and a swapped cell) fail as
  they should.
- b0-own: reset-x passes on B0's synthesized and final netlists, scan-sim passes through B0's final netlist; the
  views check passes.
- Sign-off (``build/b0/signoff/report.json``): ``SIGNOFF FAIL cgra_tile_b0 (not signed off): 28 passed; failed:
  record``, the record failing on the same four items as A0's (B0's rows were route_11's). Setup +4.046 ps at SS on
  A0's worst path, hold +4.776 ps at FF at the same SRAM pin, 0 router violations, 0 opens of 85,329 signal nets,
  DRC and LVS pass, worst slew 317.7 ps at SS, power 85.90 mW (16.64 mW outside the macros), bench 6.208, gate-level
  runs 24 of 24.
- b0-clock: skew 48.1 ps and insertion 429.1 ps on clk_core at SS (A0 48.1 and 428.1), stream registers 15.7 ps at
  SS and 11.5 ps at FF; skew and insertion fail and stand in signoff/pending as ``b0_clock_skew`` and
  ``b0_clock_insertion``. This failure ended ``make signoff`` with ``make: *** [Makefile:56: signoff] Error 1``.

The record renewed
------------------

``signoff run signoff/cgra_tile.toml -j 6 --record`` at 9b2c0c6 (the goal's pending row removed), in a clone
whose ``build`` is route_13's build folder, 19:11 to 19:34::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone under /var/cache, where no lock lies beside it.

Then ``signoff run signoff/cgra_tile_b0.toml -j 8 --record`` in the same clone, 19:53 to 20:09::

   SIGNOFF PASS cgra_tile_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both wrote their rows of runs/signoff.csv (A0: cell area 12,331.3 um2, hold 0.004776 ns, power 85.9006 mW, power
outside the macros 16.6334 mW, setup 0.003584 ns, 557,735 um of wire; B0: 12,331.3, 0.004776, 85.9041, 16.6368,
0.004046, 558,399), in place of route_11's.

Release bars
------------

``signoff run ... --release`` at 598a664 (runs/signoff.csv renewed), in the same clone, on route_13's two
databases, 20:12 to 20:38::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both report.json files give ``"release": true``, with the same slack as inside make (A0 0.003584 and 0.004776 ns,
B0 0.004046 and 0.004776 ns) and 16.633 and 16.637 mW outside the macros. A CI rehearsal of fb43d08 in a clean
clone with an empty HOME (``.ci/run``) ended ``ci: 2 passed, 0 failed``.

Not checked
-----------

- One ``make signoff`` of one commit from an empty folder with SIGNOFF PASS inside make: route_13 took two
  invocations, and its in-make sign-offs compared against release 1.0's record.
- The detailed route was not run twice (repeat_02); route_14 repeats it. An earlier version of this record gave
  13,069 / 1,430 / 753 markers for the first three passes and called them different from route_12's: those were the
  router's progress lines at 100% of each pass, not its DRT-0199 counts, which equal route_12's (found when route_14's
  log was compared with route_13's).

.. image:: route_13.png
