skew_04: clock balance on the extracted wires, and the split of clock nets round a macro on the routed block
============================================================================================================

Probe sessions on route_17's and route_18's routed databases (``5_route.odb`` with ``5_route.spef``, loaded at SS,
TT and FF), four threads each, made while writing ``flow/cgra_tile/clock_rebalance.tcl`` and
``flow/cgra_tile/clock_routed.tcl`` (496baf0, b40a134).

Routing the detoured nets again
-------------------------------

A session on route_17's routed database took the wires off the seven nets that check-clock-routes names (and off
``clknet_4_5__leaf`` of column 2's multiplier stage tree), disconnected and reconnected one load of each so that the
global router's callback would see them, and ran ``global_route -start_incremental`` / ``-end_incremental``, once
with the clock layers M4 to M7 and once with M5 to M7 (the SRAM's obstructions stop at M4). The guides of all seven
came out as before (``clknet_leaf_23_clk_core_tap_column2_net`` 78.7 um against a 22.6 um tree in both), also where
M4 was no longer a clock layer: the incremental router did not take them up. So the mend splits the nets (the copy
of the driver's chain of efe7e5d), which the incremental router does route.

Balancing on the extracted wires
--------------------------------

The first version took the latest sink one at a time, tried every buffer on its path one and two sizes up, and read
every setup and hold endpoint under the margins after each kept resize, with ``scan_en`` freed for the hold read and
set again after it. On route_18's database it made about one round a minute (eight rounds in ten minutes). Timings
read in one session on route_18's database: all 13,963 sink arrivals 3.3 s; a trial (resize, one arrival, resize
back) 0.12 to 0.24 s; the endpoints under the margins 1.4 to 3.2 s once timing was up to date, but 22 to 25 s
each time that ``scan_en``'s case analysis changed, since the timer then starts again.

The version in 496baf0 frees ``scan_en`` once for the whole step, plans a whole pass from one reading of every
sink (each buffer's shift read once, at the first sink that needs it, and taken as the shift of every sink below
it) and reads the endpoints once after the pass's resizes, taking back the resizes on the clock path of either end
of an endpoint that got worse. Aim 423 ps, window 43 ps, setup margin 5 ps, hold margin 3 ps:

.. list-table::
   :header-rows: 1

   * - database
     - before
     - passes
     - resized
     - after
     - taken back
   * - route_17 (release 1.3)
     - 392.1 to 455.9 ps, 1,531 sinks over 423 ps
     - 3 (73 s)
     - 47
     - 380.2 to 422.9 ps (42.8 ps)
     - none
   * - route_18 (efe7e5d: 34 copies from the split at the global route)
     - 351.8 to 448.7 ps, 3,231 sinks over the aim, 230 under the window
     - 3 (stopped after the third reading)
     - 114 kept
     - 375.0 to 437.2 ps, 1,250 over the aim, 1 under the window
     - 17, for setup endpoints of column 2's bottom PE (4.1 ps) and column 1's (down to -25.3 ps)

check-clock on the route_17 probe's database with route_17's SPEF (the resizes keep every net, so the SPEF still
annotates all 3,647 clock net drivers): skew 42.8 ps, insertion 422.9 ps on clk_core at SS. The probe's slack
table in the functional mode: setup +9.1 ps at SS; hold -11.8 ps at SS, -8.7 ps at FF on one endpoint,
``g_col[0]...g_multiplier.u_mul.stage_rows[59]/SI`` from ``scan_in[2]`` (route_17's routed database: -2.6 ps and
-5.2 ps there, which the ECO's hold cells take). The scan inputs' budgets count from the clock arrival at the
register nearest the mean (``at_mean_arrival`` in the SDC), and the mean fell with the late sinks: the reference
register's arrival went from 384.3 ps to 373.3 ps, so the port's minimum arrival came 11 ps earlier at a register
that did not move. The step cannot take such an endpoint back, since no resized buffer lies on either end's path,
and names it in its report; the ECO's hold cells take it.

On route_18's database the copies of the split, which drive few loads, were brought up from as early as 351.8 ps
by smaller sizes, but the late side stopped at 437.2 ps: the resizes that would have moved column 1's and column 2's
bottom PEs earlier took setup endpoints under the margin (route_18's routed database already missed setup by up to
27.3 ps at SS there).

The split on the routed block
-----------------------------

``make build/flow/5_3_clock.odb`` in a clone of 496baf0 whose build folder held copies of route_17's stages up to
the route (the content stamps took every earlier stage as done). From the guides, 9 clock nets ran more than 20 um
beyond their pins' spanning tree round a macro. Round 1 split 8 of them with 28 copies and left column 2's
multiplier stage net, whose chain of buffers meets the stage's clock gate; the run was stopped in its detailed route.
b40a134 feeds a chain below a clock gate from the gate's output net instead of copying the gate, and its run split
all 9 in round 1 and left none after the global route, but made the whole tree later and setup and hold worse
(runs/route_20.rst), so the split left the build again (de910ee).
