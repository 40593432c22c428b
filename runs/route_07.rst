route_07: make signoff from a clean clone with the trunk rule at double spacing only
=====================================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of f17cf88 (flow of 78cc5da: the clock trunk's rule doubles the
spacing and no longer the width; f17cf88 changes two comments on it), with ``build`` a link to a folder under
/var/cache. Synthesis, floorplan and placement were copied from route_06's build folder, whose inputs are the same:
make found them current by their content stamps and started at the tree stage at 20:31. No other run shared the
machine from then on.

Front end
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - clock trees and repair
     - 7.5 min
     - 100,679 instances; setup +16.4 ps (clk_core) and +21.6 ps (clk_noc) at SS, hold -4.7 ps at FF (48 endpoints)
   * - global route and repair
     - 20.4 min
     - 102,203 instances; no overflow (22.95% of the resources, 678,832 um of wire); SLVT 49 of 95,041 cells

The flow's slack table after global route and repair::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup       6.6         0.0        0
   clk_core slow   hold        8.3         0.0        0
   clk_core fast   hold        0.7         0.0        0
   clk_noc  slow   setup      41.1         0.0        0
   clk_noc  fast   hold        3.2         0.0        0

The single-width trunk costs clock insertion. The flow's tree report (latency from the port to every sink at SS,
estimated parasitics, clock gate pins included), against route_06's double-width trunk on the same placement::

   clock     route_06 (double width)       route_07 (double spacing only)
   clk_core  349.5 to 439.3 ps (89.9)      383.7 to 485.5 ps (101.8)
   clk_noc   248.3 to 306.6 ps (58.2)      277.5 to 340.1 ps (62.6)

Insertion and skew on clk_core were already missed (``signoff/pending``); this trades about 45 ps of insertion for
a route that can end clean.

Detailed route
--------------

Started at 20:58; pin access took about 3 minutes. The router's own lines by pass::

   pass 0   Number of violations = 20818   cpu 03:37:05, elapsed 00:19:06, peak 31166 MB
   pass 1   Number of violations = 1863    cpu 05:16:16, elapsed 00:27:35, peak 35056 MB
   pass 2   Number of violations = 969     cpu 02:47:59, elapsed 00:15:03
   pass 3   Number of violations = 17      cpu 01:17:01, elapsed 00:07:10
   pass 4   Number of violations = 0       cpu 00:01:54, elapsed 00:00:38
   Complete detail routing: 533,224 um of wire, 885,008 vias (M2 98,557, M3 167,370, M4 110,427, M5 48,157,
   M6 104,267, M7 4,444 um); router total elapsed 01:09:35, peak 35,056 MB

No Rect Only marker in either pass (route_06: 259 and 205 on M2 to M6). After pass 1::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     45      0     29      0     13      0
   EOL                  0     79     11      0     10      0      0      0      0
   Metal Spacing       36     30    332      0     36      0     16      0      2
   Recheck             12    375    239      0     24      0      0      0      0
   Short                0     30     55      0     19      0      0      0      0
   eolKeepOut           0    345     73      0     52      0      0      0      0

The route stage took 75.8 minutes in all, pin access and extraction included, at a peak of 34.2 GB (the stage's
own report), and reached zero router violations after five passes. Its slack table on the extracted route::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      12.3         0.0        0
   clk_core slow   hold        5.9         0.0        0
   clk_core fast   hold       -0.7        -1.7        3
   clk_noc  slow   setup      48.9         0.0        0
   clk_noc  fast   hold        2.4         0.0        0

ECO stage
---------

The repair step (5.5 minutes) found no setup violation and 3,779 endpoints inside the 10 ps hold margin, and its
hold repair ended at the margin (+10.0 ps at FF). Its last line reads "Inserted 89 hold buffers", but a comparison of
the two databases by instance name finds 3,776 new instances, all HB4xp67, and no earlier cell moved; legalization
placed the 3,776 within 8.3 um of where repair put them (3,390.9 um in all). The step took the wires off 7,552
nets, the two nets of each new buffer, for the router.

The ECO's detailed route (``5_eco_1.log``) redid pin access (3:09) and its first pass took 21:09 on 12 threads
(32.8 GB) and left 6,481 violations: the 3,776 buffers lie all along the strip, so nearly every window of the router
holds a changed net, and the incremental route costs about as much as the full one. The 10 ps hold margin of the
ECO, on top of sign-off's 8 ps hold uncertainty and on parasitics that are already extracted, is what asks for so
many buffers; it was left as it is for this run.

Its second pass left 3,101 violations after 21:24 (34.1 GB). In the third pass, at 10% of the windows, the router
stopped with::

   [ERROR DRT-1231] Pin g_col\[3\].u_column.u_pe_bot.g_store\[1\].entry_value\[19\]$_DFF_P_/D does not have access point

on a register input that the repair had not touched. The make rule then started its second attempt from the saved
repair (``5_2_eco_repair.odb``) at 23:18, with that pin's net taken up as well, which repeats the whole incremental
route.

That second attempt was stopped at 23:22, before its first pass ended. 1889404 gives the ECO a hold margin of its own,
3 ps in place of 10 (the reasons are in its commit and in ``flow/cgra_tile/eco.tcl``), and ``make signoff`` went on
in the same folder at 1889404 from 23:22. By the content stamps, every stage up to the route was current, and the
ECO stage and everything after it ran again. From here on, route_07's figures come from the flow of 1889404.

With the 3 ps margin the repair (2.2 minutes) found 246 endpoints inside it and ended at +3.0 ps at FF; the databases
differ by 245 new HB4xp67 (its last line says 228; ``scripts/db_changes.tcl``, the comparison also used for the 3,776), and 490 nets lost their wires for the router.

The incremental route of those 490 nets cost as much as before: pin access 3:12, then a first pass of 19:37 that left
3,185 violations (32.8 GB). So the router's time here does not follow the number of changed nets. It redoes pin
access for the whole block and visits the windows of the whole strip. A scripted ECO that needs the router costs
about one full route on this tile, however small it is, and hold is better settled before the detailed route.

Its second pass left 2,931 violations. In the third pass the router stopped again with DRT-1231 on the same pin,
``g_col[3].u_column.u_pe_bot.g_store[1].entry_value[19]$_DFF_P_/D``, at 00:29. That SDFHx1 stands where it stood in
the route stage, and its net ``cfg_col[220]`` (17 pins) was not among those that the repair took up. Beside it, only
the fillers differ (they are taken out for the repair and put back before the route), and one new hold buffer stands
two rows below. The make rule's second attempt, with ``cfg_col[220]`` taken up too, went 3,191 and 2,931 violations
in its first two passes and stopped in the third with DRT-1231 on two other register pins that the repair had not
touched, ``g_col[2].u_column.u_pe_bot.bank_stage[20]$_DFF_P_/SI`` and ``u_noc_tx.g_entry[3].word[43]$_DFF_P_/SE``.
The stop comes in the third pass each time, not in pin access. ``pin_access`` alone on the saved repair (3 threads,
12 minutes, without the fillers that the route step puts back) gave every signal pin of the first flop and of its
neighbour one preferred access point. The cause was not found. The third attempt started at 01:03 and could not end
before the session did. So route_07 reached no final database for A0, and no GDS, views, sign-off, own checks or
B0.

What follows for the next run:

- The ECO's route costs about one full route (pin access for the whole block and passes over the whole strip),
  whatever the size of the change, and in three attempts it stopped in its third pass on pins that the repair had
  not touched. Hold should be repaired far
  enough before the detailed route that the ECO has nothing left to route: at global route the repair stops at its
  1% buffer cap (+0.7 ps at FF in route_07, against a 10 ps margin), and the route left only 3 endpoints below zero
  (-0.7 ps).
- The ECO stage should skip its router when the repair changed no net.
