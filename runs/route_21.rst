route_21: release 1.4, the ECO's clock balance on route_17's routed database
==========================================================================

One clone of /work/main under /var/cache (``/var/cache/qinghai/rel20``), ``build`` a link to a folder that held
copies of route_17's stages up to the route: ``1_synth.v`` to ``5_route.odb`` and ``5_route.spef`` with their stamps,
logs and reports. No input of those stages has changed since b8792d6 (release 1.3), so the content stamps took them
as done, and every stage from the ECO on ran anew. ``make signoff FLOW_THREADS=12`` was started eight times in that
clone, each after a fast-forward; the first seven were stopped or failed at the stage named below, and the eighth,
of 473e92e, is the release run. route_20 (the split of clock nets on the routed block) ran in the same clone before.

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
       FF; check-clock 387.1 to 433.2 ps (46.2 / 433.2 ps); check-clock-routes on a DEF of it, 4 nets (below).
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

Probe sessions on route_17's routed database (two and four threads) on the ways to mark a net for the incremental
global router: a driver swapped to another size and back and left one site aside had its net laid over the SRAM
(``clknet_leaf_23_clk_core_tap_column2_net``: 22.8 um of guide against a 22.6 um tree), and so did a driver moved
one site alone (``clknet_leaf_10_clk_core_tap_column3_net``, 30.8 against 32.4 um); a swap of size and back with a
step aside and back, a mirror with a swap, a swap alone, the net's guides removed, or its loads connected again,
left the guides as they were or the net without guides.

The release run (eighth start, 473e92e)
---------------------------------------

Started 09:25:44.
