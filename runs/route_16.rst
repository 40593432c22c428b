route_16: make signoff of the reset-synchronizer RTL with the capacitance margin, and the clock-slew ECO
=========================================================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of ebaad7e on a new machine, with ``build`` a link to an empty
folder under /var/cache, started 2026-12-25 at 13:26:00. The RTL is that of 4a24ec2 (route_15's); ebaad7e adds the
capacitance margin of the repairs that route_15's sign-off asked for. The run was alone on the machine but for a
CI rehearsal (13:35 to 13:50, during the tree stage) and single-thread probe sessions.

At 13:43, while the tree stage ran, the clone was fast-forwarded to 6a55d01. That commit changed only
``flow/cgra_tile/b0_cones.py`` (read by ``make b0`` alone), the README and run records, so every file that the A0
stages read was the same in both commits.

Part 1: to A0's sign-off
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended, time
     - result
   * - synthesis to detailed placement
     - 13:33
     - ``1_synth.v`` 52a3d604... (route_15's), chip area 15,588 um2; WNS +21.2 ps (clk_core) and +36.1 ps
       (clk_noc), 53.0% utilization, 0 overflow in the placement's global route: route_15's figures
   * - tree
     - 13:43, 9.8 min (the CI rehearsal beside it), 2.3 GB
     - setup +27.0 ps at SS, hold +9.9 ps at FF
   * - global route
     - 14:05, 21.4 min, 3.5 GB
     - 0 overflow; the first electrical repair found 264 slew and 10 capacitance violations with the new
       margin; setup +12.3 ps (clk_core) and +20.2 ps (clk_noc) at SS, hold +10.0 ps at FF; hold buffers 87 on
       scan inputs only, 1,449 on functional pins only, 5 on both
   * - detailed route
     - 15:44, 98.6 min, 33.6 GB
     - violations by pass 21,375 / 2,043 / 1,264 / 26 / 3 / 3 / 0; 560,591 um of wire; extracted setup -3.1 ps
       at SS (one endpoint, ``g_col[1]...u_col_port.g_lane[0].credit[1]``), hold -2.6 ps at SS and TT, -5.2 ps
       at FF (one endpoint each)
   * - ECO
     - 15:55 repair (5.4 min), 16:21 route (25.5 min, 31.5 GB)
     - ``repair_design -cap_margin 5`` found nothing to repair; 6 hold cells (one HB4 at a scan input, five HB1
       at SRAM write-data pins); one threshold swap (``_098158_`` OAI21x1 L to SL) for the setup endpoint;
       ``12 nets rerouted``; after the route setup +11.0 ps at SS, hold +6.2 ps at FF
   * - leakage recovery
     - 16:38
     - 32 SL to L and 51,049 L to R; standard-cell leakage at SS 1.069 to 0.702 mW; shift setup +88.2 ps at SS,
       hold 7.8 ps over the corners; slew and capacitance violators 0 and 0 before and after
   * - finish and views
     - 16:49
     - setup +10.4 ps (clk_core) and +25.3 ps (clk_noc) at SS, hold +7.8 ps at FF; views check 0 failed

A0 sign-off inside make, 16:49 to 17:05::

   SIGNOFF FAIL cgra_tile (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

``electrical`` passed (13 of 13), so the capacitance margin did its work: the flow's extraction and sign-off's
give the same total capacitance for the net of route_15's miss (``_000290_``, 14.18 fF here, a 50 um wire
from an AOI21x1 to one flop), whose route changed. ``clocks`` failed on ``slew/func/TT`` and ``slew/shift/TT``:
85.065 ps at ``g_col[2].u_column.u_pe_bot.g_buffer[0].tail_valid``'s clock pin, 6 of 14,649 pins over 60 ps. Every
other group passed, ``goals`` and ``record`` (18 of 18) among them. Figures: setup +10.384 ps at SS, hold +7.816
ps at FF, power 85.994 mW of which 16.723 mW outside the macros, cell area 12,421 um2, 560,593 um of wire, IR drop
1.97%, clock skew 63.0 ps by sign-off's figure.

The six pins are three on each of two leaf nets of the register trees, ``clknet_leaf_33_clk_core_tap_column2_net_regs``
(``pair_count[0]`` and ``second`` of column 2's lane 1, and ``tail_valid`` of its bottom PE's west buffer) and
``clknet_leaf_32_clk_core_tap_column0_net_regs`` (``drain_avail[5]``, ``[8]`` and ``[9]`` of column 0's bank 1).
Each leaf's BUFx12 drives 20 registers, three of them about 20 um from the rest; leaf 33 carries 23.9 fF of wire.
A probe session read the same slews on the detailed route's database, on the ECO's and on the final one, so the
ECO did not make them.

Own checks inside make, on this A0: check-floorplan passes (9 chains of 1,739 to 1,743 flops and one of 680;
2,242 unused spares, 2.369%; farthest logic 25.1 um; 44 synchronizer flops, none on a chain), check-vt passes
(0.1% SLVT), reset-cones passes, reset-x passes on the synthesized and on the final netlist, scan-sim passes,
check-clock fails on skew (63.7 ps against 30) and insertion (456.0 ps against 350); the stream registers lie
within 13.8 ps at SS and 8.4 ps at FF.

``make b0`` then began on this A0. Its patch step passed on the final netlist (``the mapped cones give B0's next
state on 8192 patterns``, 29 spares used: 4 AND2x2, 2 AO22x1, 3 AOI22x1, 3 INVx1, 2 NAND2x1, 2 NOR2x1, 8 OAI22x1,
4 OR2x2 and one SDFHx1). make was stopped at 17:29 in B0's ECO route, since this A0 was to change.

The fix (37c7fd4) is a step of the ECO's repair: each register clock pin whose slew at TT is over 50 ps gets,
with the other such pins of its leaf, a BUFx6f at their centre, driven from the same leaf. A probe of that step on
this run's routed database found exactly the six pins and placed two buffers, at (165.2, 70.5) and (258.9, 43.5).

Part 2: make signoff of 37c7fd4 in the same build folder
--------------------------------------------------------

The clone was fast-forwarded to 37c7fd4 and ``make signoff FLOW_THREADS=12`` started again at 17:29 in the same
build folder. The stage stamps are content hashes, and 37c7fd4 changes only ``eco.tcl`` among the flow's files,
so make kept every stage up to the detailed route (``Nothing to be done for 'place'``, no tree or route step) and
ran the ECO and everything after it.

.. list-table::
   :header-rows: 1

   * - stage
     - ended, time
     - result
   * - ECO
     - 17:36 repair (6.5 min), 18:02 route (25.6 min, 31.7 GB)
     - ``eco: clock buffer eco_clock_split_0 at (165.2, 70.5) for 3 pins of
       clknet_leaf_32_clk_core_tap_column0_net_regs`` and ``eco_clock_split_1 at (258.9, 43.5)`` for leaf 33's three;
       the same six hold cells and one threshold swap as in part 1; ``16 nets rerouted``; violations by pass
       65 / 5 / 4 / 0; setup +11.0 ps at SS, hold +6.2 ps at FF. A probe session on the ECO's database found no
       register clock pin over 55 ps at TT (the slowest clock pins left are four clock gates' at 56 to 73 ps,
       which sign-off does not count among register clock pins)
   * - leakage recovery
     - 18:17
     - 32 SL to L and 51,053 L to R; standard-cell leakage at SS 1.069 to 0.702 mW; shift setup +88.2 ps, hold
       7.8 ps over the corners
   * - finish and views
     - about 18:24
     - setup +10.3 ps (clk_core) and +25.4 ps (clk_noc) at SS, hold +7.8 ps at FF; views check 0 failed

A0 sign-off inside make::

   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cgra_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every group passed. The worst register clock pin reads 45.95 ps at TT (``g_col[3].u_column.drain_valid``), 0 of
14,649 over 60 ps. Figures: setup +10.317 ps at SS (column 2's bottom PE ``head[58]`` to column 1's ``head[83]``),
hold +7.816 ps at FF (a scan input), +15.3 ps at TT and +25.8 ps at SS, power 85.992 mW of which 16.722 mW outside
the macros (goal 16.8), cell area 12,421 um2 in 87,786 placed cells, 560,505 um of wire, IR drop 1.89% (11.9 mV) on
VSS and 1.86% on VDD, worst load 20.38 fF against 23.04 fF at FF, DRC deck passed with 60,169 markers in the rules
that stock blocks break, LVS 0 opens in 86,316 nets, bench 6.208 ops/cycle, mutants 28 of 30 and 18 of 20 (the same
four survivors as before), coverage 99.52% of lines and 99.01% of branches.

Own checks inside make: check-floorplan passes (the same chains and 2,242 unused spares, 2.369% of 94,654
instances, farthest logic 25.1 um), check-vt passes (62 SLVT cells, 0.1%), reset-cones passes, reset-x passes on
the synthesized and on the final netlist, scan-sim passes through all nine chains. check-clock fails as in part 1::

   clk_core slow    13963    392.3    456.0     63.7      456.0   16 from 392.3 to 430.8
   clk_core fast    13963    235.6    280.8     45.2      280.8   16 from 239.2 to 262.1
   FAIL clock_skew                   63.7 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              456.0 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  13.9 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  8.3 ps           within 30.0 ps   clk_noc at fast, 152 registers

Both misses stand in signoff/pending. route_14 read 48.1 and 428.1 ps with the same tree flow; the 15.6 ps rise of
skew on this placement was not traced in this run.

B0
--

``make b0`` inside ``make signoff`` started at about 18:45 on this A0. Its patch step gave the same mapping as in
part 1 (29 spares). At 19:11 the kernel's out-of-memory killer stopped B0's ECO route (``Killed process 5448
(openroad.bin)``, 33.1 GB resident), because a ``signoff run --record`` of A0 ran beside it. make signoff ended
there with an error. ``make b0 FLOW_THREADS=12`` was started again alone at 19:12 in the same clone and build folder:

- ECO: 29 spares (one SDFHx1), 28 new nets and 67 nets rerouted, router violations by pass 236 / 0, 21.2 min and
  32.6 GB; ``B0 router violations: 0``; setup +7.8 ps (clk_core) and +25.8 ps (clk_noc) at SS, hold +7.8 ps at FF
  in the flow's report. One gate of A0 is left without a load (``_075274_``).
- check-b0 failed, on one item, and stopped make b0 at 19:34::

     PASS cells_added          0 of 335244 instances in B0
     PASS cells_removed        0 of 335244 instances of A0
     PASS cells_moved          0 moved or turned
     PASS cells_swapped        0 with another master
     PASS spares_used          29 spares (at most 30): 4 AND2x2, 8 OAI22x1, 3 INVx1, 2 AO22x1, 4 OR2x2, 2 NAND2x1, 2 NOR2x1, 3 AOI22x1, 1 SDFHx1
     PASS spare_share          2213 free spares in 94654 instances, 2.34% (2%)
     FAIL spare_reach          15 types, farthest logic 33.0 um from a free spare of some type (30 um), OR2x2 33.0 um, OAI22x1 33.0 um

  The patch assigns each gate the nearest free spare of its type, and 8 OAI22x1 and 4 OR2x2 leave some logic
  33.0 um from the nearest free spare of those types. The miss stands in signoff/pending (``b0_spare_reach``).
  No assignment that keeps the reach was tried in this session.
- The rest of make b0 was run by hand with ``make -k check-b0-bad b0-own b0-views b0-signoff b0-clock`` from 19:39,
  and the XOR of check-b0 on its own: the XOR of 17 base layers against A0's GDS passes (``XOR PASS``), the bad
  inputs fail as they should (``check-b0-bad: the moved and swapped cells failed as expected``), b0-own passes
  (reset-cones, reset-x on B0's synthesized and final netlists, scan shift through B0's final netlist), and the
  views check passes (0 failed).
- Sign-off (``make b0-signoff``, ``build/b0/signoff/report.json``), 19:50 to 20:25::

     SIGNOFF PASS cgra_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  Setup +7.766 ps at SS (column 2's bottom PE ``head[48]`` to column 1's ``g_buffer[3].tail[8]``), hold +7.816 ps
  at FF (A0's), power 85.996 mW of which 16.725 mW outside the macros, 561,310 um of wire, IR drop 1.89%, worst
  register clock pin 45.95 ps at TT, crossings 10 of 10, gatesim 24 of 24, 77,655 cells after synthesis of the B0
  RTL.
- b0-clock fails as A0's check-clock does, on skew 64.4 ps and insertion 456.6 ps on clk_core at SS (45.3 and 280.9
  ps at FF); the stream registers lie within 12.9 ps at SS and 9.3 ps at FF. Both stand in signoff/pending.

Record and release bars
-----------------------

In a second clone (at 7b5ff2a, whose ``signoff/`` equals 37c7fd4's) with ``build`` a link to this run's folder, each
with its own ``--out``:

- ``signoff run signoff/cgra_tile.toml --record -j 6`` (18:40 to 19:10): SIGNOFF PASS, 27 groups, and A0's rows of
  ``runs/signoff.csv``, equal to the figures of the sign-off inside make.
- ``signoff run signoff/cgra_tile.toml --release -j 4`` (19:39 to 20:13): ``SIGNOFF PASS cgra_tile: 28 passed``,
  report.json ``"verdict": "PASS"``, ``"release": true``. A first start at 19:12 was stopped at 19:19 to leave the
  memory to B0's ECO route.
- ``signoff run signoff/cgra_tile_b0.toml --record -j 4`` (19:57 to 20:25, beside B0's sign-off): SIGNOFF PASS, 28
  groups, and B0's rows of ``runs/signoff.csv``.
- ``signoff run signoff/cgra_tile_b0.toml --release -j 12`` (20:26 to 20:41, alone): ``SIGNOFF PASS cgra_tile_b0:
  29 passed``, report.json ``"verdict": "PASS"``, ``"release": true``, setup 0.007766 ns and hold 0.007816 ns as
  inside make.

A CI rehearsal of 32dcc1f in a clean clone with an empty HOME (``.ci/run``), 19:40 to 19:54 beside B0's checks,
ended ``ci: 2 passed, 0 failed``.
