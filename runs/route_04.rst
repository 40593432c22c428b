route_04: the flow with AO221 barred and the clock trunks, to global route
=========================================================================

route_04 runs the flow of commit 1529160 in a clean clone with an empty build folder: AO221x1, AO221x2 and AO32x1
barred, signal pins on M4, the clock trunks with leaf copies of cts_07 in the tree stage, and a 25% slew margin at
global route. It ran ``make route-global FLOW_THREADS=12`` at low priority beside route_03's router, and took 89
minutes to the global-route database. Its detailed route, ECO stage, GDS and sign-off have not run. A later
``make signoff FLOW_THREADS=12`` in the same build folder continues from here, since the thread count is part of
the stamps.

Synthesis gave 77,135 cells (15,571 um2), 2,093 more than route_03, because the AO221 function is now built from
other cells. Placement met both clocks with ideal clocks (+35.4 ps and +42.7 ps at SS) at 52.5% utilization.

The tree stage took 20.1 minutes. The split added 8 leaf copies and moved one leaf, balancing added 5,614 BUFx2 on
clk_core and 43 on clk_noc, and hold repair 4,843 buffers::

   clock    corner       min       max      skew  targets
   clk_core slow       368.9     459.9      91.1  insertion MISSED, skew MISSED
   clk_noc  slow       250.3     311.5      61.2  insertion met, skew MISSED

These are the flow's own latencies to every sink with the 5% clock derate. route_03's stock tree read 446.4 to 550.1
ps on clk_core. Global route and repair took 48.0 minutes, with no overflow (22.5% of the resources, M2 at 39.1%)::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      11.2         0.0        0
   clk_core slow   hold       -3.4        -3.4        1
   clk_core fast   hold       -6.1       -10.7        4
   clk_noc  slow   setup      42.7         0.0        0
   clk_noc  fast   hold        2.7         0.0        0

.. list-table::
   :header-rows: 1

   * - at global route
     - route_03
     - route_04
   * - clk_core setup at SS (ps)
     - +9.0
     - +11.2
   * - clk_noc setup at SS (ps)
     - +10.9
     - +42.7
   * - hold at FF (ps)
     - -5.6 (3 endpoints)
     - -6.1 (4 endpoints)
   * - latest clk_core sink at SS (ps)
     - 612.1
     - 483.9
   * - instances
     - 98,141
     - 103,107
   * - utilization
     - 56.9%
     - 57.5%

Not checked: our clock script and the TT clock-pin slew count on this database, and anything after global route.
