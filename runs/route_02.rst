route_02: first routed GDS and the full sign-off
================================================

The balanced tree of cts_04 (place_05 database, RTL of 8574448, flow of 034d8bc) went through global route,
detailed route, the final database, GDS and the hand-off views, and ``signoff run`` judged it in both modes.

.. image:: route_02.png

How it was run
--------------

``make route FLOW_BUILD=build/flow_b`` built the tree, its repair and the global route (41.9 minutes). The detailed
route was then started by hand with the same command as the make rule, on 14 threads and with
``DRT_END_ITERATION=1``, which the router takes as its last pass, so it made two passes (113 minutes, 35.3 GB at
peak). The final database, GDS, picture and views were made by the commands of the make rules, from
``5_route.odb``. The hand-started steps do not match the stamps of ``build/flow_b``, so ``make signoff`` from a
clean checkout must still show the same result.

Global route and repair ended with no overflow (22% of the derated resources in use, M2 at 40%) and::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup       2.5         0.0        0
   clk_core fast   hold       -1.4        -2.2        3
   clk_noc  slow   setup      12.2         0.0        0
   clk_noc  fast   hold        1.2         0.0        0

The router ended its first pass with 23,882 markers and its second with 3,240, mostly end-of-line keep-out and
spacing on M2 and M3, spread along the whole strip.

Sign-off
--------

``signoff run signoff/cgra_tile.toml -D flow=build/flow_b --out build/signoff/b -j 12 --record`` (about 20
minutes) ended::

   SIGNOFF FAIL cgra_tile (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; 6.208 ops/cycle, 99.52% of lines, 26 of 30 and 18 of 20 mutants, gate-level bench on both netlists
   * - size, structure, equiv, rtl, crossings
     - pass; 75,586 cells synthesized, 10 crossing schemes, the final netlist proved against the synthesized one
       and the RTL with scan_en = 0
   * - placement, macros, grid, ir, power
     - pass; 91,968 placed cells, 56.9% utilization, 88.9 mW on the workload, IR drop 2.01% (12.7 mV)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - setup met in both modes (+9.7 ps at SS in func); hold -3.6 ps at SS, -8.4 ps at TT, -9.6 ps at FF (89 of
       30,120 endpoints), worst between two PE input buffers of column 3 on the scan path
   * - clocks
     - 45 clock pins over 60 ps of slew at TT (worst 113.2 ps, a synchronizer of u_noc_rx); port skew 33.7 ps
       passes
   * - electrical
     - 112 pins over 320 ps of slew at SS (worst 393 ps on a u_cfg_bus data register), 16 at TT and FF
   * - routing
     - 2,574 router violations, 194 of them shorts, 0 opens
   * - drc
     - 35 deck errors on M4, V3 and V4, at router violations
   * - lvs
     - 114 shorted net groups

Every failing item stands in ``signoff/pending``. ``runs/signoff.csv`` holds the run's figures.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock (extracted SPEF)
     - clk_core skew 61.5 ps and insertion 533.9 ps at SS (fail, 30 and 350); clk_noc stream registers -19.7 to
       +24.2 ps about their mean at SS (pass), -17.0 to +32.4 ps at FF (fail, 30)
   * - check-vt
     - 0.0% SLVT (24 of 91,968 cells)
   * - check-floorplan
     - pass; spares 2.19% of instances, farthest logic 24.7 um from a spare of each type, 9 chains
   * - scan-sim
     - pass, all nine chains of the final netlist
   * - reset-x-placed
     - pass, no control output unknown after reset

The skew at the tree (31.2 ps with placement parasitics) doubled once extracted, which the balancing step, run
before routing, cannot see.

What comes next
---------------

The router's violations cause the routing, drc and lvs failures. With the global route far from full, they are
local: three are s_axis pins on M6 against M6 supply straps at the west edge, and the rest are end-of-line rules on
M2 and M3 in the rows. The next route should keep pins off the straps and let the router finish its passes. Hold
and slew then go to the ECO stage (``make eco``), and the clock-pin slew at the synchronizers needs a diagnosis.
