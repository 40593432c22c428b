route_20: the split of clock nets round a macro on the routed block, stopped in the ECO
=======================================================================================

A clone of /work/main under /var/cache with ``build`` a link to a folder that held copies of route_17's stages up to
the route (``1_synth.v`` to ``5_route.odb`` and ``5_route.spef``, their stamps, logs and reports): the content stamps
took every stage up to the route as done, since none of their inputs had changed since b8792d6. Twelve threads.

- 07:40, 496baf0: ``make build/flow/5_3_clock.odb``. The new stage (``flow/cgra_tile/clock_routed.tcl`` at that
  commit, now ``scripts/clock_routed.tcl``) found 9 clock nets whose guides ran more than 20 um beyond their pins'
  rectilinear spanning tree round a macro, split 8 of them in round 1 with 28 copies (efe7e5d's chain copy), and
  left column 2's multiplier stage net ``clknet_4_5__leaf_...u_mul.stage_clk``, whose chain meets the stage's clock
  gate. Stopped in its detailed route.
- 07:43, b40a134 (a chain below a clock gate fed from the gate's output net): all 9 split in round 1, 32 copies, 16
  existing nets took their wires off, none left over 20 um by the guides in round 2. Detailed route: violations by
  pass 360 / 13 / 10 / 0; 20.8 min, 32.5 GB.
- 08:09, 2f5bebc: ``make signoff FLOW_THREADS=12`` from there; stopped at 08:15 in the ECO's repair step after the
  balance's first reading.

Measured on the stage's database and extraction (``5_3_clock.odb``, ``5_3_clock.spef``):

.. list-table::
   :header-rows: 1

   * - figure
     - route_17's routed database
     - after the split (5_3_clock)
   * - clk_core latency at SS, report_clock_tree (max over the corner's early and late arrivals)
     - 363.4 to 489.8 ps
     - 343.8 to 567.4 ps
   * - setup at SS (functional mode)
     - -3.1 ps, 1 endpoint
     - -53.8 ps, 14 endpoints
   * - hold at SS / FF
     - -2.6 / -5.2 ps, 1 endpoint
     - -56.7 / -30.5 ps, 19 and 27 endpoints
   * - check-clock-routes on a DEF written from the database
     - 7 nets over 20 um (route_17's final DEF)
     - 1 net: ``clk_core_trunk_node_net``, 352.7 um of wire against a 332.1 um tree (20.6 um beyond; route_17: 278.1
       against 280.4 um)
   * - the ECO balance's first reading (midway between early and late arrival at SS)
     - 392.1 to 455.9 ps (skew_04)
     - 371.3 to 530.5 ps, 13,244 sinks over the 423 ps aim, 62 under the window

Two of the split's chains (column 1's ``clknet_2_1_0`` and column 3's ``clknet_2_1__leaf`` register tree) found no net
with a pin on their loads' side within 40 um and hang from the trunk node's net. That net's pins changed, so it lost
its wire and was routed again like any other, without the trunk's spacing rule (the ECO's routes clear the clock
rules), and with two branches more: column 0's sinks, behind no copy, came about 30 ps later (report_clock_tree's
groups at SS: 418.0 to 466.4 ps on route_17's routed database, 455.5 to 495.5 ps after the split). The multiplier chain hangs from the stage gate's output, so an ICGx1 now
drives the wire across the SRAM: column 2's top PE reached 567.4 ps. The balance cannot shorten a wire, so the split
was taken out of the build (de910ee) and kept as ``scripts/clock_routed.tcl`` and ``scripts/clock_detour.tcl``.
