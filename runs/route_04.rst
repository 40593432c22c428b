route_04: the flow with AO221 barred and the clock trunks, to global route
=========================================================================

route_04 runs the flow of commit 1529160 in a clean clone with an empty build folder: AO221x1, AO221x2 and AO32x1
barred, signal pins on M4, the clock trunks with leaf copies of cts_07 in the tree stage, and a 25% slew margin at
global route. It ran ``make route-global FLOW_THREADS=12`` at low priority beside route_03's router, and took 89
minutes to the global-route database. Its detailed route was cut off in the second pass (below); the ECO stage, GDS and sign-off have not run. A later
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

Detailed route (cut off)
------------------------

``make signoff FLOW_THREADS=12`` was then started in the same build folder at a9f9493. It found every stage up to
global route current by its stamps and started the detailed route; after commit 7b2a7bc (the ECO stage in two
steps, no change to the route stage's inputs) the same command was to continue from the routed database. The router's
own progress lines, read from its log while it ran:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - pin access
     - about 8 minutes
   * - first pass
     - 20,510 violations, 62.8 minutes elapsed, 10.9 CPU hours, peak 32.3 GB, 12 threads
   * - second pass
     - started; 10% done after 5.7 minutes at 32.3 GB

route_03 had 23,245 violations after its first pass, in 69 minutes on 8 threads. The machine was shut down during
the second pass, and the build folder, its log and its databases were lost with it. No per-pass marker report had
been written yet, so the markers of this run were not placed against cells and straps, and it is not known whether
barring AO221x2 removed route_03's 1,051 AO221 markers. Nothing after the first pass was measured.
