route_06: make signoff from a clean clone, on the outline fixed at RTL freeze
==============================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of 0d430a0 with ``build`` a link to an empty folder under
/var/cache, alone on the machine (15 cores, 48 GB).

A first start at 6df153c (17:56) was stopped at 18:36, as its detailed route began: its floorplan had derived the
outline again from the netlist, 410.40 x 82.08 um (33,685 um2), which misses the locked ``die_area_um2`` goal of
33,400 to 33,600 um2. The specification fixes the outline at RTL freeze at 408.24 x 82.08 um, and integration plans
with it. 0d430a0 makes the floorplan use that outline and print the one that the netlist would give beside it::

   outline 408.240 x 82.080 um (fixed), std cells 11122.3 um2, macros 5617.9 um2, utilization 50.3%
   outline derived from this netlist at 50%: 410.400 x 82.080 um

make then redid every stage from the floorplan (synthesis was current by its stamp: 77,135 cells, 15,571.44 um2).

Front end
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - floorplan and placement
     - 4 min (18:39 to 18:43)
     - clk_core +56.6 ps, clk_noc -9.4 ps (1 endpoint) at SS with ideal clocks; 52.7% utilization; global-route
       estimate 20.20%, no overflow
   * - clock trees and repair
     - 6.7 min
     - 100,092 instances; setup +16.1 ps (clk_core) and +21.7 ps (clk_noc) at SS, hold -2.4 ps at FF (2 endpoints)
   * - global route and repair
     - 18.0 min
     - 101,572 instances; no overflow (22.76% of the resources, 673,186 um of wire); see below

Global route, the flow's slack table after repair::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      -6.7        -9.9        2
   clk_core slow   hold        9.7         0.0        0
   clk_core fast   hold       -0.6        -0.8        2
   clk_noc  slow   setup      49.8         0.0        0
   clk_noc  fast   hold        3.6         0.0        0

Setup is 6.7 ps short on two clk_core endpoints at global route. The ECO stage repairs setup, hold and slew again on
the extracted route.

Repeatability
-------------

The first start at 6df153c had the same inputs as route_05 up to global route, and on the same kind of machine it
gave other figures (setup +10.1 / +22.6 ps against +6.1 / +19.7 ps, 103,038 instances against 103,079). To find where
runs part, the stages were repeated on route_06's own inputs in two scratch folders, each on 12 threads:

.. list-table::
   :header-rows: 1

   * - stage output
     - route_06 and the two repeats
   * - global placement (3_1_gpl.odb) and the scan chain order
     - identical files
   * - detailed placement (3_place.odb)
     - identical files
   * - SLVT swap (4_0_slvt.odb) and the balanced tree (4_1_tree.odb)
     - identical files
   * - tree stage after repair (4_cts.odb)
     - three different files

The logs of the two repeats of the tree stage agree line for line, repair included, up to ``optimize_mirroring``
after the last legalization: one mirrored 34,472 cells and the other 34,473 (HPWL 435,694.0 and 435,694.4 um, from
the same 444,422.4 um). Every later stage starts from that database, so the flow does not repeat exactly from
there on. ``optimize_mirroring`` run alone four times on the tree's database (1 and 12 threads) mirrored the same
30,472 cells each time, so the difference does not show on every input. Not fixed in this run: dropping or replacing
that step changes the tree stage and every result after it.

Detailed route
--------------

Started at 19:08. Pin access took 2:59. The router's own lines by pass::

   pass 0   Number of violations = 21007   cpu 03:39:58, elapsed 00:19:21, peak 31747 MB
   pass 1   Number of violations = 2152    cpu 05:03:43, elapsed 00:26:28, peak 34058 MB
   pass 2   Number of violations = 1250    cpu 02:29:13, elapsed 00:13:24
   pass 3   Number of violations = 190     cpu 01:15:01, elapsed 00:07:30
   pass 4   Number of violations = 138     cpu 00:17:39, elapsed 00:04:02
   pass 5   Number of violations = 121     cpu 00:12:06, elapsed 00:02:01

(passes 2 to 5 shared the machine with the tree stage of the next run from about 20:05.)

Pass 0 by type and layer (the router's table), against route_05's 20,715::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    258      0    195      0     58      0     29      0
   EOL                  0      0    609      0    135      0    119      0      8      0      9      0      1
   Metal Spacing      144      0    459      0   1184      0    611      0    192      0     68      0      3
   Recheck             26      0   4565      0   2844      0    752      0    155      0     25      0      2
   Rect Only            0      0      6      0     15      0    129      0    106      0      3      0      0
   Short                0      1   1455     53    410     16    405     30    130      8    118      5     11
   eolKeepOut           0      0   4425      0    541      0    591      0     60      0     33      0      3

After pass 5 the router's table read::

   Viol/Layer          M2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      1      0      1      0      0
   Metal Spacing        0      2      0     11      0      0      0
   Recheck              1      0      0      0      0      0      0
   Rect Only            6      0      0     12      0     84      3

Diagnosis
---------

Rect Only markers had not fallen with the rest: 106 on M5 after pass 0, 120 after pass 1, 87, 87, 90 and 84 after
passes 2 to 5. The 205 Rect Only markers of pass 1's report (``5_route_drc.rpt-1.rpt``), counted by the net named
in each, all lie on clock trunk nets (``clk_core_trunk_node_net`` 97, ``net7466`` 36, ``net7465`` 21,
``clk_noc_trunk_root_net`` 12, ``clk_noc_trunk_node_net`` 12, ``clk_core_trunk_root_net`` 9, ``net7464`` 9, and
``clk_core`` 6 and ``clk_noc`` 3 at the clock pins), in threes at single points of 0.024 x 0.027 um: the corners where a via's landing
meets a trunk wire. The trunk rule gave those wires double width, and ASAP7's technology LEF makes M2 to M6
rect-only (``LEF58_RECTONLY``), so every via on a double-width wire leaves a shape that is not a rectangle, which
no pass can repair. route_05's stall at 99 violations from its sixth pass is the same count of the same kind.

Fix: the trunk rule keeps double spacing and drops double width (78cc5da). The route was stopped at 20:27, in its
sixth pass; route_07 runs the whole flow again from the tree stage with that rule.
