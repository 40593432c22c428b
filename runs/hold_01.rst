hold_01: hold repair at global route, on route_07's saved global route
======================================================================

A probe, not a flow run: OpenROAD sessions that load route_07's ``5_1_grt.odb`` (flow of 78cc5da, after its own
hold round at a 1% cap: 1,012 buffers, +0.7 ps at FF) and repair hold again with the flow's procedure
(``repair_hold`` of flow/cgra_tile/back_stage.tcl: scan_en's case lifted, HB*xp67 freed, margin 10 ps), then
legalize and route the changes again as ``legalize_routed`` of flow/cgra_tile/route.tcl does. The slack tables
are ``report_slack_table`` with scan_en held at 0; the repair's own line counts the shift paths too.

Why
---

route_07's extracted route had hold at -0.7 ps at FF (3 endpoints). Its ECO then added 245 buffers at a 3 ps margin,
and their incremental route took about 20 minutes a pass over the whole strip and stopped in its third pass with
DRT-1231 (runs/route_07.rst). A hold that is met with margin before the detailed route leaves the ECO nothing to
route.

Results
-------

Three sessions at 6 and 12 threads:

1. Cap 3%, ``global_route -start_incremental`` before the repair: the repair reached its margin
   (``final | 0 | 3045 | ... | +2.0% | 10.001``, ``Inserted 3045 hold buffers``, 268 s), then
   ``global_route -end_incremental`` stopped with ``[ERROR GRT-0183] Net clknet_0_u_noc_tx.g_entry\[2\].entry_clk:
   heap underflow during 3D maze routing``. The same with a cap of 5% (the repair stopped at the same 3,045 buffers).
2. Cap 3%, repair first, then ``-start_incremental``, legalization and ``-end_incremental`` (the flow's order):
   3,045 buffers in 187 s, legalization moved cells by 0.1 um on average and 6.0 um at most, the incremental route
   passed, and hold at FF fell back to +2.2 ps on the rerouted nets::

      clk_core slow   setup       7.7
      clk_core slow   hold       12.7
      clk_core fast   hold        2.2
      clk_noc  slow   setup      41.1
      clk_noc  fast   hold        9.2

3. As 2, in rounds: the second round added 76 buffers (36 s) and its reroute kept the margin; a third added 1::

      round  buffers  clk_core fast hold  clk_noc fast hold  clk_core slow setup
      1      3,045    +2.2                +9.2               +7.7
      2         76    +10.0               +10.0              (not changed)
      3          1    +10.0               +10.0

Decision
--------

a6b635e repairs hold at global route in up to three rounds, each legalized and routed again, until the worst hold
(shift paths included) is within 1 ps of the margin, with a cap of 3% a round. The ECO stage counts signal nets
without wires and runs its router only when there are any. The GRT-0183 of session 1 came only with the
incremental mode opened before the repair, which the flow does not do; it was not seen in sessions 2 and 3.
