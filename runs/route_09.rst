route_09: make signoff of one commit from a clean checkout
==========================================================

``make signoff FLOW_THREADS=12`` in a clean clone of 5fc15a4, with ``build`` a link to an empty folder under
/var/cache, on the 15-core, 48 GB machine, from 09:16:50 on 2026-12-23. Every stage ran by make at that one commit,
with no ``-o`` flag and no restart: synthesis to GDS, the ECO stage, the views, the full ``signoff run`` in both
modes, our own checks, then ``make b0`` (B0's ECO, its checks, bad-input checks, views and sign-off). It is the
first run of 2aea878 (``optimize_mirroring`` on one thread) and of 833e259 (non-default rules taken off before a
route on a routed database). Two probe sessions shared the machine during the tree stage and the global route
(cts_08, three threads, and two judging sessions of two threads), which slowed the global route (48.2 minutes
against route_08's 40.4).

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - time (stage report)
     - result
   * - synthesis, floorplan, placement
     - about 14 minutes
     - ``3_place.odb`` bit for bit route_08's (md5 47081cc7...)
   * - tree
     - 5.8 min, 2.2 GB
     - balanced tree ``4_1_tree.odb`` bit for bit route_08's (ac2ecd2d...); final database not (route_08 mirrored
       on 12 threads), slack table equal: setup +16.4 ps, hold -4.7 ps at FF on 48 endpoints
   * - global route
     - 48.2 min, 3.4 GB
     - hold rounds -8.4, +7.4, +7.4 ps; -20.4 ps after the last slew repair; +10.0 and +9.8 ps after the last
       rounds. Setup +10.0 ps (clk_core) and +19.1 ps (clk_noc) at SS, hold +9.8 ps at FF: route_08's figures
   * - detailed route
     - 66.8 min, 33.5 GB peak
     - violations by pass 20,815 / 1,982 / 1,036 / 25 / 2 / 2 / 0 (route_08's sequence); router passes of
       17.1, 24.3, 12.6 and 6.5 minutes, then under a minute each
   * - ECO
     - 2.1 + 1.6 min
     - extracted setup -5.1 ps on one clk_core endpoint; one threshold swap (``_073950_`` NOR2x1 L to SL) took it to
       +4.0 ps; no hold buffer, no net rerouted (``eco: 0 nets rerouted``)
   * - finish, GDS, picture, views
     - 1.6 min and the view sessions
     - views check passed
   * - ``signoff run signoff/cgra_tile.toml -j 12``
     - 546 s
     - SIGNOFF OPEN, 27 passed, clocks open
   * - own checks
     - a few minutes
     - floorplan, SLVT, reset-x on both netlists, scan shift pass; check-clock fails skew and insertion

Sign-off (``build/signoff/cgra_tile/report.json``)::

   OPEN  clocks       14 of 16 items passed, 379 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cgra_tile (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- slack: setup +4.039 ps at SS (``g_col[1]...u_pe_bot.active_source_b[4]`` to ``g_col[2]...u_pe_bot.head[54]``);
  hold +0.81 ps at FF, +6.71 ps at TT, +12.60 ps at SS, the same in the shift mode; output hold +69.8 ps at FF.
- clocks: ``slew/func/TT`` and ``slew/shift/TT`` 68.032 ps at ``u_noc_tx.g_entry[6].word[14]$_DFF_P_/CLK``, 14 of
  14,643 pins over 60 ps (pending rows); port skew 24.4 ps (clk_core) and 16.9 ps (clk_noc) at SS.
- electrical: 0 pins over at every corner; worst slew 286.8 ps at SS (limit 320), worst load 22.63 fF (23.04).
- routing 0 violations, 0 opens, 0 shorts; LVS by traced metal 0 shorts, 0 of 96,938 nets open; DRC deck passed,
  59,264 markers in 17 rules that stock blocks break too (not judged), on 74 of 369 windows.
- IR 2.37% on VSS (14.9 mV), 1.91% on VDD; power 89.09 mW at SS on the workload; bench 6.208 ops/cycle.
- mutants 27 of 30 and 18 of 20; coverage 99.52% of lines and 99.02% of branches.
- record: every figure equals runs/signoff.csv (route_08's), setup 0.004039 ns and hold 0.00081 ns included.
- lock not applicable: the clone has no lock folder beside it, as in CI.

Own checks (``make -k check-floorplan check-vt reset-x reset-x-placed scan-sim check-clock`` on the final
database)::

   FLOORPLAN CHECK PASS     (spare share 2.041%, 2.013% after B0's 30 gates, reach 24.8 um)
   PASS slvt_share   0.1% of cells, limit 35%
   RESET-X PASS             (synthesized netlist, then the final netlist)
   SCAN PASS                (nine chains of the final netlist)
   FAIL clock_skew                   86.0 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              473.9 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  10.2 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  9.0 ps           within 30.0 ps   clk_noc at fast, 152 registers

So the flow now repeats: every A0 figure of route_08, whose stages ran at three commits with ``-o``, came out
again from one commit in one pass. The final database still differs from route_08's file by file (the tree
stage's mirroring ran on 12 threads in route_08).

B0
--

``make b0`` inside the same ``make signoff``: B0's synthesis, then ``b0-eco`` on this run's A0 final database
(16.0 minutes, 33.2 GB): non-default rules taken off, 22 spares (one flop), 21 new nets, 58 rerouted, router
violations by pass 261 / 6 / 3 / 1 / 1 / 0, ``B0 router violations: 0``. Flow slack on B0's extracted wires:
setup +4.2 ps (clk_core) and +28.7 ps (clk_noc) at SS, hold +0.8 ps at FF. check-b0::

   PASS cells_added          0 of 212946 instances in B0
   PASS cells_removed        0 of 212946 instances of A0
   PASS cells_moved          0 moved or turned
   PASS cells_swapped        0 with another master
   PASS spares_used          22 spares (at most 30): 2 INVx1, 5 AOI22x1, 4 AO22x1, 4 OAI22x1, 1 AND2x2, 2 NAND2x1, 1 OR2x2, 1 OR4x1, 1 NOR2x1, 1 SDFHx1
   PASS spare_share          2144 free spares in 106126 instances, 2.02% (2%)
   PASS spare_reach          15 types, farthest logic 24.8 um from a free spare of some type (30 um)
   B0 GATES CHECK PASS
   17 base layers, 16919639 shapes in the first file
   XOR PASS

check-b0-bad: the moved cell failed check_b0_gates and the XOR, the swapped cell check_b0_gates
(``check-b0-bad: the moved and swapped cells failed as expected``). b0-views: ``views check: 0 failed``.

``signoff run signoff/cgra_tile_b0.toml ... -j 4`` (the b0-signoff recipe), 1,435 s::

   OPEN  clocks       14 of 16 items passed, 816 s
   PASS  frozen       6 of 6 items passed, 149 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cgra_tile_b0 (not signed off): 28 passed; open: clocks; not applicable: lock, antenna, rebuilt, levels, faults

- slack: setup +4.225 ps at SS on A0's worst path; hold +0.797 ps at FF, +6.703 ps at TT, +12.359 ps at SS, the same
  in the shift mode.
- frozen: placement, base_layers, pins, pin_order, outline and ports, 0 changes each against A0's final database.
- clocks: 68.027 ps at the same pin, 14 of 14,643 pins over (A0's tree; pending row cgra_tile_b0).
- bench 6.208 ops/cycle, with the B0 run ``keep_sticky``; routing, DRC (59,299 markers in the same 17 rules, not
  judged) and LVS (0 of 96,958 nets open) pass; IR 2.37% / 1.91%; power 89.09 mW; mutants 27 of 30 and 18 of 20;
  record equal to the cgra_tile_b0 rows recorded on route_08's B0.

Views
-----

clk_core insertion in the Liberty views (``max_clock_tree_path``), each corner written in its own session:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - A0 clk_core insertion
     - 470.3 ps
     - 366.9 ps
     - 307.5 ps
   * - A0 clk_noc insertion
     - 296.9 ps
     - 234.2 ps
     - 197.8 ps
   * - A0 clock to ``m_axis_tvalid``
     - 686.0 ps
     - 519.9 ps
     - 423.5 ps
   * - B0 clk_core insertion
     - 472.1 ps
     - 368.4 ps
     - 308.9 ps
   * - B0 clk_noc insertion
     - 296.9 ps
     - 234.2 ps
     - 197.8 ps
   * - B0 clock to ``m_axis_tvalid``
     - 686.3 ps
     - 520.2 ps
     - 423.8 ps

Time and end
------------

The whole ``make signoff`` ran from 09:16:50 to 12:35:40, 3.3 hours. It ended ``make: *** [Makefile:56: signoff]
Error 1``, as the recipe fails when any check fails: here check-clock's skew and insertion. Nothing else failed.
The layout picture is runs/route_09.png (the final A0 database, drawn by the flow's picture step).

After the run: A0's own simulations on B0's netlists
----------------------------------------------------

The four-state reset run and the scan shift had run on A0's netlists only. mk/b0.mk now has ``make b0-own``,
which runs reset-x on B0's synthesized netlist, and reset-x-placed and scan-sim on the netlist of B0's final
database through A0's nine chains, and ``make b0`` calls it after check-b0-bad. It was first run on route_09's
B0 on 2026-12-23, from /work checkout files with b0-own's recipe given by hand (``make -k reset-x reset-x-placed
scan-sim`` with RESET_X_NETLIST, RESET_X_PLACED, SCAN_DB and SCAN_CHAINS set to copies of route_09's
``b0/1_synth.v``, ``b0/6_final.odb`` and ``flow/scan_chains.txt``), since make would otherwise have rebuilt B0 in
route_09's folder. 4 minutes 44 seconds, one thread:

::

   reset-x (B0 1_synth.v)          RESET-X PASS; m_axis_tdata unknown in 833 of 833 samples, 0 of them with m_axis_tvalid high
   reset-x-placed (B0 6_final.odb) RESET-X PASS; every control output and scan_out[0..8] known after reset
   scan-sim (B0 6_final.odb)       chains 0 to 8: 1,740 x 7, 1,739, 680 flops, 96 bits each, 0 wrong; SCAN PASS

The netlists that it wrote from B0's database differ from A0's in 192 lines (the spares that the ECO
reconnected), so the run read B0 and not A0. The sticky flag's register (``u_out_engine.sticky`` in B0's
synthesized netlist) is the spare flop ``spare_33_SDFHx1_36`` in the final database. A0's chains already hold it,
as they hold all 171 spare flops (``scan_chains.txt``), so the shift runs through it.
