route_10: make signoff with each clock leaf at its registers' centre
===================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of ce6fa1b, with ``build`` a link to an empty folder under
/var/cache, on the 15-core, 48 GB machine, from 15:12:11 on 2026-12-23. Every stage ran by make at that one commit,
with no ``-o`` flag and no restart. ce6fa1b differs from route_09's 5fc15a4 in the flow by one change, cts_08's
(runs/cts_08.rst): in the tree stage, a clock leaf that stands more than 10 um from the centre of its registers
moves there, if every register it keeps stays within the 40 um bound of the leaf copies
(``clock_centre_bound`` in flow/cgra_tile/setup_back.tcl, ``split_far_leaves`` in flow/cgra_tile/clock_split.tcl).
The commit names its reason: route_09's 14 clock pins over 60 ps at TT sat on two leaves 28 um from their registers.

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - time (stage report)
     - result
   * - synthesis, floorplan, placement
     - about 6 minutes (15:12 to 15:18)
     - ``3_place.odb`` bit for bit route_09's (md5 47081cc7...)
   * - tree
     - 5.9 min, 2.2 GB
     - ``clock split: 8 leaf copies added, 1 leaves moved, 118 leaves centred``; 6,546 clock_core buffers on the
       final database against route_09's 6,844. Setup +15.7 ps, hold -2.1 ps at FF on 20 endpoints (route_09:
       +16.4 and -4.7 ps on 48)
   * - global route
     - 47.3 min, 3.4 GB
     - setup +10.2 ps (clk_core) and +48.0 ps (clk_noc) at SS, hold +10.0 ps at FF: the figures of cts_08's
       routed probe
   * - detailed route
     - 75.0 min, 34.0 GB peak
     - violations by pass 21,147 / 1,931 / 1,082 / 5 / 1 / 1 / 0 (cts_08's probe: the same sequence).
       Extracted: setup +11.9 ps (clk_core) and +67.8 ps (clk_noc) at SS, hold -0.5 ps at FF on one endpoint
   * - ECO
     - 2.2 + 11.3 min, 31.2 GB peak
     - see below; setup +11.9 ps, hold +0.3 ps at FF
   * - finish, GDS, picture, views
     - 1.9 min and the view sessions (one a corner)
     - views check passed
   * - ``signoff run signoff/cgra_tile.toml -j 12``
     - 693 s
     - SIGNOFF FAIL, 27 passed, clocks failed on its stale pending row alone (at f814b4b, without the row: SIGNOFF
       PASS, below)
   * - own checks
     - about 8 minutes
     - floorplan, SLVT, reset-x on both netlists, scan shift pass; check-clock fails skew and insertion

The ECO. The extracted hold miss was -0.451 ps at ``u_noc_tx.packets_bin[4]$_SDFFE_PN0P_/SI`` (from
``g_col[1]...u_pe_top.head[71]``). ``repair_hold`` reported no resize and no buffer (``final | 0 | 0 | ... | 1.621``),
and the ECO logged ``eco: 0 nets rerouted`` and ``eco: 0 threshold swaps; 1 signal nets without wires``. A probe
session that read ``5_route.odb`` and ``5_2_eco_repair.odb`` found that net: ``_009085_``, the very net from
``head[71]`` to that SI pin (and ``place5036/A``), which had its wires in the routed database and none after the
repair session. The incremental route of the ECO's second step took it up again (0 violations), and the endpoint
reads +0.253 ps at FF in sign-off. So hold at FF is met by a reroute of the failing net, not by a repair; which step
of the repair session took the wires was not found. That margin of a quarter of a picosecond is listed under
the weaknesses in doc/integration.rst.

Sign-off (``build/signoff/cgra_tile/report.json``)::

   FAIL  clocks       16 of 17 items passed, 453 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cgra_tile (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- clocks: ``slew/func/TT`` and ``slew/shift/TT`` 41.391 ps at
  ``g_col[1].u_column.u_col_port.g_lane[1].read_pointer[2]$_SDFFE_PN0P_/CLK``, 0 of 14,643 pins over 60 ps
  (route_09: 14 pins, 68.032 ps). The one failing item is ``pending/slew/*``: "nothing fails under the pending row
  cgra_tile:clocks:slew/*: remove the row". Port skew 7.2 ps (clk_core) and 25.2 ps (clk_noc) at SS.
- slack: setup +11.897 ps at SS (``g_col[2]...u_pe_bot.head[53]`` to ``g_col[1]...u_pe_bot.head[71]``); hold
  +0.253 ps at FF, +7.00 ps at TT, +11.58 ps at SS, the same in the shift mode; output hold +72.0 ps at FF.
- electrical: 0 pins over at every corner; worst slew 280.4 ps at SS (limit 320), worst load 18.49 fF (23.04).
- routing 0 violations, 0 opens of 96,672 signal nets, 0 shorts; LVS by traced metal 0 shorts, 0 of 96,674 nets
  open; DRC deck passed (258 rules), 59,326 markers in the rules that stock blocks break too (not judged).
- IR 2.28% on VSS (14.4 mV), 1.96% on VDD; power 89.04 mW at SS on the workload, 69.26 mW of it in the macros;
  bench 6.208 ops/cycle; 544,678 um of wire.
- mutants 27 of 30 and 18 of 20; coverage 99.52% of lines and 99.02% of branches.
- record: every figure within its tolerance of runs/signoff.csv (route_08's), so the record rows were not renewed;
  setup 0.011897 ns against 0.004039, hold 0.000253 ns against 0.00081, wire 544,678 um against 541,846.

Sign-off again with the pending rows renewed
--------------------------------------------

f814b4b takes out the two stale slew rows (A0's and B0's) and gives clock_skew and clock_insertion route_10's
figures. ``signoff run signoff/cgra_tile.toml --release -j 3 --out ...`` at f814b4b, in a clone whose ``build``
links to route_10's build folder (nothing rebuilt), on route_10's A0 final database, 18:11 to 18:50::

   PASS  clocks       (slew/func/TT and slew/shift/TT 41.391 ps, 0 of 14643 pins over)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

report.json gives ``"release": true`` and the same figures as the run inside ``make signoff`` (setup 0.011897 ns,
hold 0.000253 ns, 89.04 mW, 2.28%, 544,678 um). This is a sign-off of route_10's database at f814b4b, not a
``make signoff`` of one commit: that run is still to be made.

This run cost B0 its first ECO. It ran beside B0's incremental detailed route (about 34 GB), and the kernel
killed the router (``Out of memory: Killed process 16889 (openroad.bin) ... anon-rss:33810236kB``) at 18:17:47, so
``make signoff`` ended with ``make[1]: *** [mk/b0.mk:24: b0] Error 2``. ``make b0 FLOW_THREADS=12`` was started
again in the same clone at ce6fa1b at 18:51, once the sign-off run had ended; make resumed at ``b0-eco`` (B0's
synthesis and cones stood).

Own checks (the same make line as route_09)::

   FLOORPLAN CHECK PASS     (spare share 2.046%, 2.018% after B0's 30 gates, reach 24.8 um)
   PASS slvt_share   0.1% of cells, limit 35%
   RESET-X PASS             (synthesized netlist, then the final netlist)
   SCAN PASS                (nine chains of the final netlist)
   FAIL clock_skew                   44.1 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              430.6 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  14.4 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  12.4 ps          within 30.0 ps   clk_noc at fast, 152 registers

check-clock's table: clk_core 386.5 to 430.6 ps at SS (route_09: 387.9 to 473.9), 245.5 to 273.7 ps at FF (skew
28.2 ps); clk_noc 283.1 to 314.9 ps at SS.

Where the skew sits
-------------------

check-clock's new ``CHECK_CLOCK_DUMP`` (8024768) wrote every sink's arrival on route_09's and route_10's final
databases, in probe sessions after the runs (the check's own figures came out the same). clk_core at SS, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - route_09 min / median / max (ps)
     - route_10 min / median / max (ps)
   * - ``g_col[0]``
     - 387.9 / 402.5 / 425.2
     - 386.5 / 401.5 / 426.1
   * - ``g_col[1]``
     - 399.5 / 413.7 / 436.3
     - 395.6 / 409.0 / 422.4
   * - ``g_col[2]``
     - 419.5 / 436.7 / 462.6
     - 397.9 / 410.8 / 430.6
   * - ``g_col[3]``
     - 409.1 / 425.4 / 452.6
     - 388.5 / 402.1 / 421.0
   * - ``u_noc_tx`` (east end)
     - 425.2 / 444.9 / 473.9
     - 396.8 / 405.6 / 424.1

In route_09 the units stood apart (medians 402.5 to 444.9 ps) and the latest leaves, with their far registers,
set the skew. In route_10 the medians of these units lie within 9.3 ps and 99% of the 13,957 pins within 32.2 ps (390.4 to
422.6 ps): the miss of 44.1 ps against 30 is in the tails of single leaves, from ``g_col[0]...u_pe_top.g_store[7]``
at 386.5 ps to ``g_col[2]...g_bank[0].u_bank.held_pair`` at 430.6 ps.

B0
--

``make b0`` inside ``make signoff`` began at 18:05 with B0's synthesis and cones; its ECO's detailed route was
killed for memory at 18:17:47 (above). ``make b0 FLOW_THREADS=12`` again at ce6fa1b, 18:51 to 19:45, resumed at
``b0-eco`` on route_10's A0 final database: 18.6 minutes, 33.5 GB peak; non-default rules taken off, 22 spares (one
flop, ``spare_33_SDFHx1_36`` for the sticky flag), 21 new nets, 58 rerouted, router violations by pass 242 / 5 / 0,
``B0 router violations: 0``. Flow slack on B0's extracted wires: setup +10.3 ps (clk_core) and +67.7 ps (clk_noc)
at SS, hold +0.8 ps at FF.

- check-b0: ``B0 GATES CHECK PASS`` (0 cells added, removed, moved or swapped; 22 spares of at most 30; 2,144 free
  spares in 105,862 instances, 2.03%; reach 24.8 um) and ``XOR PASS`` on 17 base layers, 0 shapes differ.
- check-b0-bad: the moved and the swapped cell (``_071493_``) fail the gate check, and the moved cell fails the XOR
  on 13 layers, as expected.
- b0-views: ``views check: 0 failed``; clk_core insertion 426.2 / 327.0 / 271.1 ps at SS / TT / FF, clock to
  ``m_axis_tvalid`` 663.9 / 500.3 / 405.1 ps.
- b0-signoff at ce6fa1b (``-j 4``): ``SIGNOFF FAIL cgra_tile_b0 (not signed off): 28 passed; failed: clocks``, the one
  failing item ``pending/slew/*``: "nothing fails under the pending row cgra_tile_b0:clocks:slew/*: remove the row".
- ``signoff run signoff/cgra_tile_b0.toml ... --release -j 8`` at f814b4b on the same B0 database (the clone
  that judged A0 again), 19:17 to 19:45: ``SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults``, ``"release": true``. Setup +10.269 ps, hold +0.765 ps at FF, +7.62 at TT, +11.35 at
  SS; 0 of 14,643 clock pins over 60 ps (worst 41.391 ps); port skew 25.2 ps on clk_noc; 545,359 um of wire;
  LVS 0 of 96,694 nets open; IR 2.28% / 1.96%; 89.05 mW; bench 6.208; 77,238 synthesized cells; mutants 27 of 30
  and 18 of 20; coverage 99.52% and 99.03%.
- A0's own simulations on B0's netlists, by b0-own's recipe of ff5c8b7 run by hand on copies of route_10's
  ``b0/1_synth.v``, ``b0/6_final.odb`` and ``flow/scan_chains.txt`` (as for route_09): ``RESET-X PASS`` on the
  synthesized and on the final netlist, and ``SCAN PASS`` through the nine chains (1,740 x 7, 1,739 and 680 flops,
  96 bits each, 0 wrong). The final netlist differs from A0's in 192 lines.

Time and end
------------

``make signoff`` ran from 15:12:11 to 18:17:50 and ended ``make: *** [Makefile:56: signoff] Error 1``, from
check-clock's skew and insertion, the stale pending row and the killed B0 route. A0's stages took 2 hours 33
minutes to the end of the views (17:45), the sign-off and own checks another 20. B0's restart took 54 minutes.
The layout picture is runs/route_10.png (the final A0 database, drawn by the flow's picture step).
