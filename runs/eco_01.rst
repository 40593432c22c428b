eco_01: the ECO stage's repair on route_02, up to the detailed route
====================================================================

The ECO stage (``flow/cgra_tile/eco.tcl`` of 324434e) had never run on a routed database. We ran a copy of it that
stops before its detailed route on route_02's routed database and SPEF, on 4 threads, to see what the repair on
extracted parasitics does to hold and slew. route_02 still holds router violations, so its detailed route was left
out, and nothing was written back.

The repair found 23 nets over the slew limit and 4,286 endpoints inside the 10 ps hold margin::

   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0046] Found 4286 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4087 hold buffers.
   eco: 8190 nets rerouted

.. list-table::
   :header-rows: 1

   * - slack on the extracted SPEF (ps)
     - before repair
     - after repair (new buffers estimated)
   * - clk_core setup, SS
     - +9.7
     - +9.7
   * - clk_core hold, SS
     - -3.6 (5 endpoints)
     - +16.0
   * - clk_core hold, FF
     - -9.6 (74 endpoints)
     - +10.0
   * - clk_noc hold, FF
     - -4.6 (15 endpoints)
     - +10.2

The whole repair took 8 minutes after loading, and hold now holds its margin at both corners with setup
unchanged. The cost is 4,087 buffers and 8,190 nets that the ECO's detailed route must take up again, which is
large for an incremental route. Most of them serve endpoints that already passed but sat inside the 10 ps margin.
The slack after repair uses estimated parasitics for the new nets, and TT was not timed. The detailed route, the
extraction after it and a sign-off of the result were not run.
