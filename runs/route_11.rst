route_11: make signoff of the release commit
============================================

``make signoff FLOW_THREADS=12`` in a clean clone of 0db99ec, the release 1.0 commit, with ``build`` a link to an
empty folder under /var/cache, on a new 15-core, 48 GB machine of the same kind (the earlier machine and its build
folders were gone at the start of the session), from 20:41:01 on 2026-12-23. Every stage ran by make at that one
commit, with no ``-o`` flag and no restart. A CI rehearsal (``.ci/run`` in another clean clone, empty HOME, ``ci: 2
passed, 0 failed``) ran beside synthesis, placement and the tree; nothing else ran beside the routes. 0db99ec differs from route_10's ce6fa1b in no file that builds the layout:
after ce6fa1b came the own check's dump option (8024768), ``make b0-own`` (ff5c8b7), the pending rows (f814b4b) and
documents.

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - time (stage report)
     - result
   * - synthesis, floorplan, placement
     - 20:41 to 20:48
     - ``3_place.odb`` bit for bit route_10's (md5 47081cc7...)
   * - tree
     - 7.2 min, 2.2 GB
     - ``clock split: 8 leaf copies added, 1 leaves moved, 118 leaves centred``, as in route_10; setup +15.7 ps,
       hold -2.1 ps at FF on 20 endpoints, route_10's figures
   * - global route
     - 58.4 min, 3.4 GB (route_10: 47.3)
     - setup +10.5 ps (clk_core) and +48.3 ps (clk_noc) at SS, hold +10.0 ps at FF (route_10's record: +10.2 and
       +48.0 ps)
   * - detailed route
     - 83.5 min, 33.5 GB peak (route_10: 75.0 min, 34.0 GB)
     - violations by pass 20,960 / 1,857 / 1,047 / 33 / 0 (route_10: 21,147 / 1,931 / 1,082 / 5 / 1 / 1 / 0).
       Extracted: setup +5.8 ps (clk_core) and +63.2 ps (clk_noc) at SS, hold +1.3 ps at FF, +10.7 ps at SS
   * - ECO
     - 2.3 + 1.8 min, 4.2 GB peak
     - no miss to repair: ``eco: 0 nets rerouted``, ``0 threshold swaps; 0 signal nets without wires``,
       ``every signal net keeps its routed wires, so the router is not run``
   * - finish, GDS, picture, views
     - 23:21 to 23:27, the view sessions one a corner
     - ``views check: 0 failed``
   * - ``signoff run signoff/cgra_tile.toml -j 12``
     - 23:27 to 23:40 (mutants the last group, 721 s)
     - **SIGNOFF PASS cgra_tile: 28 passed**; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - own checks
     - 23:40 to 23:48
     - floorplan, SLVT, reset-x on both netlists, scan shift pass; check-clock fails skew and insertion

route_11 is the first ``make signoff`` of one commit whose A0 sign-off gives SIGNOFF PASS. From the global route on it
is not bit for bit route_10: the first difference seen is global route's slack (+10.5 against +10.2 ps), and the
detailed route then took another path to zero violations. The flow pins its thread count, and the one thing known
to differ is the machine. Neither route_10's nor route_11's global-route database was kept side by side, so the
cause was not found.

Sign-off (``build/signoff/cgra_tile/report.json``, the run inside ``make signoff``, without ``--release``)::

   PASS  slack        42 of 42 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  routing      5 of 5 items passed, 649 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- slack: setup +5.755 ps at SS (``g_col[2]...u_pe_bot.head[53]`` to ``g_col[1]...u_pe_bot.head[68]``); hold
  +1.325 ps at FF (``u_scheduler.g_stage[3].out_bits[13]`` to ``u_scheduler.ready[0]`` SI, a scan path), +7.32 ps
  at TT, +10.67 ps at SS, the same in the shift mode; output hold +72.1 ps at FF.
- clocks: ``slew/func/TT`` and ``slew/shift/TT`` 40.412 ps at
  ``g_col[1].u_column.u_col_port.g_lane[1].read_pointer[2]$_SDFFE_PN0P_/CLK``, 0 of 14,643 pins over 60 ps. Port
  skew 5.7 ps (clk_core) and 26.0 ps (clk_noc, limit 45.5) at SS.
- electrical: 0 pins over at every corner; worst slew 275.8 ps at SS (limit 320), worst load 18.38 fF (23.04).
- routing 0 violations, 0 opens of 96,667 signal nets, 0 shorts; LVS by traced metal 0 shorts, 0 of 96,669 nets
  open; DRC deck passed (258 rules), 59,303 markers in the rules that stock blocks break too (not judged).
- IR 2.27% on VSS (14.3 mV), 1.97% on VDD; power 89.03 mW at SS on the workload, 69.26 mW of it in the macros;
  bench 6.208 ops/cycle; 544,432 um of wire; 98,989 placed cells, 13,747 um2 of cell area.
- mutants 27 of 30 and 18 of 20; coverage 99.52% of lines and 99.02% of branches.
- record: every figure within its tolerance of runs/signoff.csv (route_08's rows): setup 0.005755 ns against
  0.004039, hold 0.001325 ns against 0.00081, wire 544,432 um against 541,846.

Own checks (``make -k check-floorplan check-vt reset-x reset-x-placed scan-sim check-clock`` inside ``make
signoff``)::

   FLOORPLAN CHECK PASS     (spare share 2.046%, 2.018% after B0's 30 gates, reach 24.8 um)
   PASS slvt_share   0.1% of cells, limit 35%
   RESET-X PASS             (synthesized netlist, then the final netlist)
   SCAN PASS                (nine chains: 1,740 x 7, 1,739 and 680 flops, 96 bits each, 0 wrong)
   FAIL clock_skew                   42.8 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              430.4 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  14.5 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  13.2 ps          within 30.0 ps   clk_noc at fast, 152 registers

check-clock's table: clk_core 387.6 to 430.4 ps at SS (route_10: 386.5 to 430.6), 244.8 to 274.6 ps at FF (skew
29.8 ps; route_10: 28.2); clk_noc 280.5 to 313.2 ps at SS. The 16 macro clock pins lie from 391.8 to 419.6 ps at SS.

Views (``make views``, one session a corner): ``clk_core`` insertion from 365.0 to 425.3 ps at SS, 281.5 to 327.4 ps
at TT, 233.4 to 271.5 ps at FF; ``clk_noc`` 260.9 to 305.6, 203.5 to 242.5 and 170.3 to 205.5 ps; clock to
``m_axis_tvalid`` 657.4 / 494.9 / 400.6 ps; ``s_axis_tvalid`` hold 153.1 / 128.3 / 112.6 ps (the first entry of
each table, as the views check reads it).

B0
--

``make b0`` inside ``make signoff``, 23:48 to 00:50, on route_11's A0 final database:

- synthesis of the patched RTL, A0's netlist and free spares, cones and mapping, 23:48 to 23:50: ``b0_cones: 22
  spares used`` (1 AND2x2, 4 AO22x1, 5 AOI22x1, 2 INVx1, 2 NAND2x1, 1 NOR2x1, 4 OAI22x1, 1 OR2x2, 1 OR4x1, 1 SDFHx1),
  the same count and types as route_10's B0.
- the ECO, 19.3 min, 33.5 GB peak: registers rewired ``u_out_engine.out_data[12]``, ``u_scheduler.pick_id[0..2]``
  and ``spare_33_SDFHx1_36`` (the sticky flag); 21 new nets, 58 rerouted, none for pin access; router violations by
  pass 223 / 2 / 0, ``B0 router violations: 0``. Flow slack on B0's extracted wires: setup +2.1 ps (clk_core) and
  +63.0 ps (clk_noc) at SS, hold +0.5 ps at FF.
- check-b0: ``B0 GATES CHECK PASS`` (0 of 213,074 instances added, removed, moved or swapped; 22 spares of at most
  30; 2,144 free spares in 105,857 instances, 2.03%; reach 24.8 um) and ``XOR PASS`` on 17 base layers, 0 shapes
  differ. check-b0-bad: the moved and the swapped cell (``_071493_``) fail the gate check, and the moved cell fails
  the XOR on 13 layers, as expected.
- b0-own, inside ``make`` for the first time: ``RESET-X PASS`` on B0's synthesized and on its final netlist, ``SCAN
  PASS`` through the nine chains of B0's final netlist (1,740 x 7, 1,739 and 680 flops, 96 bits each, 0 wrong).
- b0-views: ``views check: 0 failed``; clk_core insertion 427.5 / 330.3 / 273.9 ps at SS / TT / FF, clock to
  ``m_axis_tvalid`` 657.7 / 495.2 / 400.8 ps.
- b0-signoff (``-j 4``): **SIGNOFF PASS cgra_tile_b0: 29 passed**; not applicable: lock, antenna, rebuilt, levels,
  faults. Setup +2.085 ps at SS on A0's worst path (``g_col[2]...u_pe_bot.head[53]`` to
  ``g_col[1]...u_pe_bot.head[68]``); hold +0.507 ps at FF on A0's worst hold path, +6.37 ps at TT, +10.65 ps at SS;
  frozen placement, base layers, pins, pin order, outline and ports: 0 changes; 0 of 14,643 clock pins over 60 ps
  (worst 40.409 ps); port skew 26.0 ps on clk_noc; 545,108 um of wire; LVS 0 of 96,689 nets open; IR 2.27% / 1.97%;
  89.04 mW; bench 6.208; 77,238 synthesized cells; mutants 27 of 30 and 18 of 20; coverage 99.52% and 99.03%.

B0's setup and hold margins (+2.1 and +0.5 ps) are thinner than A0's (+5.8 and +1.3 ps) on the same two paths,
whose cells the ECO left as they were. Why they moved was not analysed; the ECO rerouted 58 nets and took the
non-default rules off. Both margins are listed as weaknesses in the README and the integration notes.

Release sign-off
----------------

After the run, ``signoff run signoff/cgra_tile.toml --release -j 6 --out ...`` and ``signoff run
signoff/cgra_tile_b0.toml -D b0=build/b0 -D a0=build/flow -D design=build/b0/design_b0.json --release -j 6 --out
...`` in the same clone at 0db99ec, side by side, 00:47 to 01:14, on route_11's databases (nothing rebuilt)::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both report.json files give ``"release": true``, and the same setup and hold slack as the runs inside ``make
signoff`` (A0 0.005755 and 0.001325 ns, B0 0.002085 and 0.000507 ns).

Then ``signoff run ... --record`` renewed runs/signoff.csv from route_11's databases in the same clone, A0's rows
(``SIGNOFF PASS cgra_tile: 27 passed``, record not applicable while it writes) and then B0's (``SIGNOFF PASS cgra_tile_b0: 28 passed``). The
rows had been route_08's (A0 setup 0.004039 ns and hold 0.00081 ns, B0 0.004225 and 0.000797 ns).

Time and end
------------

``make signoff`` ran from 20:41:01 to 00:50:53 (4 hours 10 minutes) and ended ``make: *** [Makefile:56: signoff]
Error 1``, from check-clock's skew and insertion alone (``make[1]: *** [mk/own.mk:66: check-clock] Error 1``), both
in signoff/pending under keys without a colon. A0's stages took 2 hours 46 minutes to the end of the views (23:27),
the sign-off and own checks another 21 minutes, B0 62 minutes. The global and detailed routes took 19.6 minutes more
than route_10's on this machine. The layout picture is runs/route_11.png (the final A0 database, drawn by the flow's
picture step).
