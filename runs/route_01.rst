route_01: first detailed route of place_05, stopped
===================================================

The tree of cts_02 (stock builder on place_05, RTL of 8574448) went through global route and repair and then
into detailed routing, on 8 threads.

Global route and repair (``route.tcl`` of c24f3a6, 33.6 minutes, 3.2 GB) ended with no overflow and::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      10.0         0.0        0
   clk_core slow   hold        1.8         0.0        0
   clk_core fast   hold      -14.4       -27.4        2
   clk_noc  slow   setup      19.0         0.0        0
   clk_noc  fast   hold        1.3         0.0        0

Hold repair at global route stopped at its cap of 1% of the instances (RSZ-0060, 939 buffers), with the
fast-corner hold at -14.4 ps on two endpoints.

The first detailed route stopped in filler placement (``DPL-0050 No fillers found for SLVTN``). Repair puts SLVT
cells in the rows, and the flow offered only LVT fillers. Fillers of each threshold voltage in ``back_vts`` fixed
that (320ab7e), and the stage was started again by hand from the same global-route database, since the change
touches only the fill step.

Detailed routing then ran its first pass for 73.9 minutes (9.4 hours of CPU, 29.5 GB at peak) and ended it with::

   [INFO DRT-0199]   Number of violations = 22942.

The second pass brought the count to 16,815 after 30% of its work but took 14 minutes per tenth, so it would have
ended after the session. With the global route at 22% of its resources and no overflow on any layer, the
violations are local, and the router gives no report of their kinds before it ends. The run was stopped after
2 hours 15 minutes. The router now writes its violation report after every pass (034d8bc), so that a stopped run
still shows where they lie.

The next route (route_02) takes the balanced tree of cts_04, uses 14 threads and stops after the first pass
(``DRT_END_ITERATION=1``), so that the first full pass reaches GDS and sign-off with its violations listed.
