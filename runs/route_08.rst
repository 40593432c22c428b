route_08: make signoff with hold settled at global route
========================================================

``make signoff FLOW_THREADS=12`` in a clean clone, with ``build`` a link to an empty folder under /var/cache, alone
on the machine (15 cores, 48 GB). The run had a first start at a6b635e, which was stopped in its detailed route, and
a second start from 31725f9 in the same clone and build folder, where make found synthesis, floorplan, placement and
the tree stage current by their content stamps and began at global route. The A0 stages that ran in the second
start all ran at 31725f9.

First start (a6b635e)
---------------------

``make signoff FLOW_THREADS=12`` in a clean clone of a6b635e, with ``build`` a link to an empty folder under
/var/cache, alone on the machine (15 cores, 48 GB), from 01:34. 6122d6e (mk/b0.mk only: B0's sessions take the
flow's thread count) was pulled into the clone during synthesis; no input of an A0 stage differs between the two.

* Synthesis, floorplan and placement took 14 minutes and repeated route_06's figures (clk_core +56.6 ps, clk_noc
  -9.4 ps at SS with ideal clocks, global-route estimate 20.20%, no overflow). The placed database is bit for bit
  route_07's.
* The tree stage took 7.0 minutes and gave route_07's figures (100,679 instances, setup +16.4 / +21.6 ps at SS,
  hold -4.7 ps at FF on 48 endpoints). Its balanced tree (``4_1_tree.odb``) is bit for bit route_07's; its final
  database is not (``optimize_mirroring`` mirrored 34,729 cells against route_07's 34,731).
* Global route took 38.8 minutes (20.4 in route_07). The first hold round reached its 3% cap (3,033 buffers,
  ``RSZ-0060``) at +6.1 ps by the repair's count; after legalization and the reroute the worst hold was -8.4 ps.
  The second round reached +7.4 ps and the third gained nothing. The last slew repair came after the rounds
  (``Found 53 slew violations``, 84 buffers in 45 nets, 12 cells resized), and after it and its reroute the stage
  ended with::

     clock    corner check    WNS_ps      TNS_ps  failing
     clk_core slow   setup      -4.8       -10.5        3
     clk_core slow   hold      -17.9       -17.9        1
     clk_core fast   hold      -20.4       -54.4        4
     clk_noc  slow   setup      19.1         0.0        0
     clk_noc  fast   hold       10.0         0.0        0

  The worst hold path is a shift path, ``u_scheduler.g_stage[3].in_bits[13]$_DFF_P_/QN`` straight to
  ``u_scheduler.has_room_q[14]$_DFF_P_/SI``, with its capture clock 61 ps after its launch clock at FF (seven
  balance buffers on the capture side, the launch behind the ``u_scheduler.u_stage_gate`` clock gate).
  Which of the slew repair's changes moved it was not traced.

The run was stopped at 02:31, 3 minutes into the detailed route, since the route would have left the ECO stage
hold and setup misses to repair and route again. A hold round on the saved global route (a probe session) added 34
buffers and reached +10.0 ps at FF and +16.7 ps at SS, with setup unchanged at -4.8 ps. 31725f9 runs the hold
rounds again after the last slew repair, then a setup repair and hold rounds once more, and ends the rounds when one
gains less than 0.1 ps.

Second start (31725f9): global route
------------------------------------

From 02:32. The stage took 40.4 minutes. Before repair (``5_1_grt_slack_before_repair.rpt``)::

   clk_core slow   setup     -67.8     -1613.4       69
   clk_core fast   hold      -10.8      -333.9      190

Its repairs, by the repair's own lines: slew (``Found 165 slew violations``, 296 buffers in 138 nets, 32 resized),
setup (116 buffers), hold rounds ``first`` (3,033 buffers at the 3% cap; worst hold -8.4, +7.4 and +7.4 ps after
each reroute), the last slew repair (``Found 53 slew violations``, 84 buffers in 45 nets, 12 resized, after which
the worst hold was -20.4 ps again), hold round ``last`` (34 buffers, +10.0 ps), setup (1 buffer, 9 changes in all)
and hold round ``final`` (1 buffer, +9.8 ps). Global route: 22.52% of the resources, no overflow, 666,617 um.

The stage's slack table::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      10.0         0.0        0
   clk_core slow   hold       16.7         0.0        0
   clk_core fast   hold        9.8         0.0        0
   clk_noc  slow   setup      19.1         0.0        0
   clk_noc  slow   hold       26.8         0.0        0
   clk_noc  fast   hold       10.0         0.0        0

106,126 instances (route_07: 102,203), 58.8% utilization, SLVT 73 of 98,964 cells.

Second start: detailed route
----------------------------

From 03:13. Fill, then the router on 12 threads: violations by pass 20,815 / 1,982 / 1,036 / 25 / 2 / 2 / 0 (route_07:
20,818 / 1,863 / 969 / 17 / 0), 78.6 minutes of router time (``cpu time = 14:41:05, elapsed time = 01:18:36``), a
34,969 MB peak, antenna check 0. The stage took 84.0 minutes. Extracted, the flow's slack table::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      -5.1        -5.1        1
   clk_core slow   hold       12.6         0.0        0
   clk_core fast   hold        0.8         0.0        0
   clk_noc  slow   setup      29.0         0.0        0
   clk_noc  slow   hold       27.6         0.0        0
   clk_noc  fast   hold        8.6         0.0        0

Setup lost 15.1 ps on clk_core from global route (+10.0) to extraction, where route_07 gained 5.7 ps. The one
failing path runs between columns, ``g_col[1].u_column.u_pe_bot.head[70]$_DFF_P_`` to
``g_col[2].u_column.u_pe_bot.head[54]$_DFF_P_``.

ECO stage, four attempts
------------------------

1. At 31725f9 (3 ps hold margin, all setup moves): the repair sized one cell up and added 2 hold buffers (two
   endpoints under 3 ps, the worst at +0.8 ps), 4 nets rerouted, 6 signal nets without wires. The incremental route
   took 3 minutes of pin access and stood at ``Completing 70% with 1885 violations`` after 13.5 minutes of its first
   pass. It was stopped: at about 20 minutes a pass it would have cost as much as the full route, with the DRT-1231
   stops of route_07 still possible.
2. 89c8645 repairs setup by threshold swaps alone (L, SL and R cells of one size share their abstract) and adds hold
   buffers only below zero. The swap (``_073950_``, NOR2x1 L to SL, ``Resized 1 instances: ... 1 VT``) took setup to
   +4.0 ps, and no hold buffer was needed (``No hold violations found``). The swap was made inside the incremental
   global route, and the global router took the wires of its cell's three nets (``eco: 3 signal nets without
   wires``), so the router would have run again; stopped.
3. e881240 made the swap before the incremental global route opened: the session stopped with signal 11 in
   ``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``.
4. 6a98acf made it after the incremental global route had closed: the wires of the same three nets went again.
   1d94bfd finds the swaps in the repair session and makes them on the saved repair, read into a database of its
   own that no router watches: ``eco: 1 threshold swaps; 0 signal nets without wires``, then ``eco: every signal
   net keeps its routed wires, so the router is not run``. The stage took 1.7 minutes after a 3-minute repair.

The ECO's slack table on the extracted final wires::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup       4.0         0.0        0
   clk_core slow   hold       12.6         0.0        0
   clk_core fast   hold        0.8         0.0        0
   clk_noc  slow   setup      29.0         0.0        0
   clk_noc  slow   hold       27.6         0.0        0
   clk_noc  fast   hold        8.6         0.0        0

How the stages were run after the detailed route
------------------------------------------------

The second start of ``make signoff`` pulled 2aea878 (``optimize_mirroring`` on one thread, in place.tcl and
clock_trunk.tcl) into the clone along with the ECO change, so make began placement again; it was stopped within
two minutes. The content stamps of every stage had been written again by then, so make would have redone every
stage even with the two files back. The rest of the run therefore went by make with ``-o`` on each earlier stage's
output (``make eco``, ``make finish views FINISH_INPUT=5_eco``, ``signoff run``, the own checks and ``make b0`` as
the ``signoff`` recipe runs them), in the clone at 1d94bfd. Those earlier databases are the outputs of 31725f9; the
mirroring change is in none of them. The detailed placement that make had deleted was written again by 31725f9's
place.tcl from the same global placement, and came out bit for bit the database of the first start and of
route_07 (md5 47081cc7...). So route_08 is not one ``make signoff`` of one commit.

Final database, views and sign-off
-----------------------------------

``make finish views FINISH_INPUT=5_eco`` took 5.5 minutes: the GDS (126 cells, 1,192,183 instances in the top cell),
the picture (runs/route_08.png), and every view with its check passing (``views check: 0 failed``). The Liberty
views' clock insertion at SS: clk_core 365.8 to 470.3 ps, clk_noc 262.1 to 296.9 ps.

``signoff run signoff/cgra_tile.toml -j 12`` at 1d94bfd (05:25 to 05:37) ended in SIGNOFF FAIL, with these fails
only::

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row cgra_tile:electrical:slew/*: remove the row
   FAIL  slack        fail pending/hold/*: nothing fails under the pending row cgra_tile:slack:hold/*: remove the row
   FAIL  lvs          fail pending/shorts: nothing fails under the pending row cgra_tile:lvs:shorts: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row cgra_tile:drc: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row cgra_tile:routing: remove the row
   OPEN  clocks       fail slew/func/TT: 68.032 ps (at most 60), u_noc_tx.g_entry[6].word[14]$_DFF_P_/CLK; 14 of 14643 pins over
   FAIL  record       fail cell_area_um2: 13758, recorded as 13109 (within 262)
                      fail synth_cells: 77119, recorded as 75586 (within 1.51e+03)
                      fail wire_length_um: 5.4185e+05, recorded as 5.22e+05 (within 1.04e+04)

043600e takes the five stale rows out of signoff/pending and gives the clock rows route_08's figures. The second
``signoff run ... --record -j 4`` at 043600e (05:46 to 06:24) wrote runs/signoff.csv and ended::

   SIGNOFF OPEN cgra_tile (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its main lines: setup +4.039 ps at SS (``g_col[1].u_column.u_pe_bot.active_source_b[4]$_SDFF_PN0_/QN`` to
``g_col[2].u_column.u_pe_bot.head[54]$_DFF_P_/D``), hold +0.81 ps at FF and +6.7 ps at TT on a shift path in
``g_col[3].u_column.g_bank[3].u_bank``, +12.6 ps at SS; 0 pins over slew or capacitance at any corner (worst slew
286.8 ps at SS); routing 0 opens of 96,936 signal nets, 0 shorts, 0 violations, 541,846 um of wire; DRC 0 errors on
the deck's 258 rules (``the deck ran on 74 of the die's 369 windows``; 59,264 markers in 17 rules that stock blocks
break too, not judged); LVS by traced metal 0 shorts and 0 opens of 96,938 nets; IR 2.37% on VSS and 1.91% on VDD;
power 89.1 mW at SS; bench 6.208 ops/cycle; mutants 27 of 30 and 18 of 20; coverage 99.52% of lines and 99.02% of
branches. The clone lies under /var/cache with no lock beside it, so ``lock`` was not applicable there; in the
repository's own place ``signoff run --only lock`` passes (2 of 2).

Own checks
----------

On the final database, by make as the ``signoff`` recipe runs them: check-floorplan PASS (spare share 2.041%, 2.013%
after B0's 30 gates, farthest logic 24.8 um from a spare; nine scan chains of 1,740 x 7, 1,739 and 680 flops);
check-vt PASS (0.1% SLVT); reset-x PASS; check-clock::

   clock    corner  sinks      min      max     skew  insertion
   clk_core slow    13957    387.9    473.9     86.0      473.9
   clk_core fast    13957    248.5    308.2     59.7      308.2
   clk_noc  slow      702    281.9    304.9     23.0      304.9
   clk_noc  fast      702    182.0    201.0     19.0      201.0
   FAIL clock_skew                   86.0 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              473.9 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  10.2 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  9.0 ps           within 30.0 ps   clk_noc at fast, 152 registers

The recipe ran scan-sim and reset-x-placed on the placed database (their default); 043600e names the final one, and
both were run again on the final database: ``SCAN PASS`` through all nine chains and ``RESET-X PASS``.

B0
--

``make b0`` began at 05:45. The patch took 22 spares (one flop) and rerouted 58 nets (``spares used: 22 (22 of at
most 30)``). Its incremental route was killed by the kernel's out-of-memory killer at 06:03, 6.8 minutes into its
first pass at 28 GB (``Out of memory: Killed process 12522 (openroad.bin) ... anon-rss:33793136kB``), while the
second A0 sign-off ran its DRC beside it. It was started again at 06:23 with nothing else running.
The second start reached its detailed route at 06:28 and stood at ``Completing 50% with 1254 violations`` after
11.7 minutes and ``Completing 60% with 2054 violations`` after 13.9 minutes (33.3 GB). route_07's A0 ECO route,
on another change of another database of the same flow, read 1,254 and 2,062 at the same points and had not
converged after three passes. The markers most likely come from the routed database as the router reads it back,
not from the patch; what they are was not found. It was stopped at 06:42, so B0 has no routed database, views or sign-off from route_08.

B0, third start (833e259)
-------------------------

After drt_01, 833e259 takes the clock nets' non-default rules off before the route. ``make b0-eco check-b0`` in the
clone at 833e259 (with ``-o`` on A0's outputs), from 08:06: ``non-default rules taken off 927 nets before the
route``, then violations by pass 261 / 6 / 3 / 1 / 1 / 0 in 11.9 minutes of router time (34.0 GB peak). The ECO's
report::

   spares used: 22 (22 of at most 30), of which 1 flops
   new nets: 21, nets rerouted: 58
   nets rerouted for pin access (DRT-1231): none
   B0 router violations: 0

The flow's slack table on B0's extracted wires: setup +4.2 ps (clk_core) and +28.7 ps (clk_noc) at SS, hold +0.8 ps
at FF. check-b0::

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

check-b0-bad and b0-views were not run in this session.

``signoff run signoff/cgra_tile_b0.toml -D b0=build/b0 -D a0=build/flow -D design=build/b0/design_b0.json -j 12
--out build/b0/signoff`` (the b0-signoff recipe's command at 12 jobs in place of 4, for time) at 833e259, 08:29 to
08:40::

   FAIL  clocks       fail slew/func/TT: 68.027 ps (at most 60), u_noc_tx.g_entry[6].word[14]$_DFF_P_/CLK; 14 of 14643 pins over
   ERROR record       error run: runs/signoff.csv has no row for cgra_tile_b0: run once with --record, and commit it
   SIGNOFF FAIL cgra_tile_b0 (not signed off): 27 passed; failed: clocks, record; not applicable: lock, antenna, rebuilt, levels, faults

with setup +4.225 ps, hold +0.797 ps, bench 6.208 ops/cycle, equiv, frozen, routing, drc and lvs passing. The
clock row for cgra_tile_b0 is now in signoff/pending; no B0 run with ``--record`` was made.

B0 views, bad-input checks and record (5fc15a4)
-----------------------------------------------

In the clone at 833e259, on the B0 database above, on 2026-12-23 from 08:52, with nothing else running:

- ``make check-b0-bad``: the moved cell (``_071493_`` moved by 0.054 um) failed check_b0_gates
  (``FAIL cells_moved 1 moved or turned``) and the base-layer XOR (``FAIL xor 1/0 ... 1 differ``, and six more
  layers); the swapped cell (INVx1 to INVx2) failed check_b0_gates (``FAIL cells_swapped 1 with another master``).
  The target ended ``check-b0-bad: the moved and swapped cells failed as expected``.
- ``make b0-views``: GDS, netlist, abstract, SPEF, the SS, TT and FF Liberty (each in its own session) and both
  SDC files; ``views check: 0 failed``. B0's Liberty reads clk_core insertion 472.1 ps at SS, 368.4 at TT and
  308.9 at FF.
- ``signoff run signoff/cgra_tile_b0.toml ... -j 4 --record --out build/b0/signoff_rec``: 27 passed, clocks failed
  on the same 14 pins (``SIGNOFF FAIL``, since that clone's signoff/pending is older than the cgra_tile_b0 row
  of 8d8d286), record not applicable under ``--record``. Its figures, the cgra_tile_b0 rows of runs/signoff.csv
  (5fc15a4): setup +4.225 ps, hold +0.797 ps, power 89.095 mW, wire 542,516 um, 77,238 synthesized cells.
