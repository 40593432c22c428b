cts_07: clock trunks with leaf copies, judged at global route
=============================================================

cts_05 built the plan's clock trunks with column trees (``flow/cgra_tile/clock_trunk.tcl``) and cts_06 gave far
registers copies of their leaf buffer (``flow/cgra_tile/clock_split.tcl``). Each was tried alone on its own tree.
In cts_07 the trunk script calls the split after the SRAM clock pins rejoin and before leaf balancing, and it takes
the changes that the two records proposed where our data supports them. The tree was built twice on the main run's
placed database, and the second tree went on through the global route stage. The cts rule in ``mk/flow_back.mk``
still calls ``clock.tcl``.

Changes
-------

* The root and the middle node of each trunk are BUFx16f in place of BUFx24. In cts_05 the BUFx16f of run 2 was
  faster than the BUFx24 of run 3 at both places (root 28.3 against 32.0 ps, node 49.8 against 52.2 ps at SS).
* The taps come out after the tree builder. The builder hangs two root buffers on every listed net, one for the
  registers (``clkbuf_regs_<n>_``) and one for the clock gates (``clkbuf_0_<tap net>``), and moves the tap beside
  them. The tap cost a stage on every path and now only marks the root for the builder. The node, or the repeater
  that the builder put on clk_noc's node net, drives both root buffers directly.
* ``split_far_leaves`` takes the tree's buffer list. A leaf that keeps no register within the bound moves to its
  largest far group with its dummy loads, in place of a copy beside an empty leaf (cts_06 left two such leaves).
  The drivers of the nets that feed far groups are sized up to BUFx12, the largest buffer of the tree, because the
  long wire moves onto those nets.
* In the second tree only, the split judges every register by its own distance from the leaf, and the balancing
  tolerance is 18 ps in place of 24 ps (see Run 1).

Two of the stages that cts_05 listed were kept:

* The repeater on clk_core's root net stays. With the M5 figures of the estimate (19.3 ohm/um, 0.172 fF/um) the
  210 um net has 4.05 kohm and 36 fF. Its distributed delay alone (0.38 RC) is about 56 ps, more than the 42 ps
  that the repeater's stage costs. On M6 at double width the wire would have about a third of that resistance and
  the repeater would lose, but nothing puts the trunk on M6.
* The levels under each ICGx1 stay. Dropping them needs larger gate cells and a check of the sign-off clock slew
  limit at those gates, which was not in the scope of a tree run.

How it was run
--------------

The flow of 4449d52 was cloned and the three scripts were changed in the clone. The tree stage ran with the make
rule's command and ``clock_trunk.tcl`` in place of ``clock.tcl`` (``CTS_INPUT=.../4_0_slvt.odb openroad -exit
-no_init -threads 4 flow/cgra_tile/clock_trunk.tcl``, constraints ``constraints/cgra_tile.func.sdc``), each time
on a fresh copy of the main run's ``4_0_slvt.odb`` (RTL 8574448). A first start stopped in the new tap step, after
the tree builder and before any database was written, because the tap net drove two root buffers where the step
expected one. The step then took every buffer on the tap net. That start is not counted as a run below.

Each tree was judged as in cts_05, by ``scripts/check_clock.tcl`` on its ``4_1_tree.odb`` with placement
parasitics. Clock pin slew at TT was counted on ``4_cts.odb`` by the script of cts_06 (TT Liberty alone,
placement parasitics, kept with the trial and not in the repository), to which we added a switch for global route
parasitics and a list of clock buffer inputs over 60 ps.

Run 1
-----

The trunk was placed as in cts_05, with the clk_core node at 206.6 um and clk_noc's at 145.6 um. Removing the taps
took one stage off every path. Before balancing, the latest register arrived at 424.5 ps at SS with the late
derate, against 451.1 ps for cts_05's run 3 (``4_1_tree_unbalanced.rpt``). The split added four copies::

   clock split: clock_split_0 takes 5 registers of clknet_2_0_0_u_scheduler.stage_clk, 58 um from its leaf
   clock split: clock_split_1 takes 1 registers of clknet_leaf_0_clk_core_tap_column2_net, 51 um from its leaf
   clock split: clock_split_2 takes 1 registers of clknet_leaf_41_clk_core_tap_column2_net_regs, 41 um from its leaf
   clock split: clock_split_3 takes 2 registers of clknet_2_2_0_clk_noc_tap_east_net_regs, 62 um from its leaf
   clock split: 4 leaf copies added, 0 leaves moved, 0 feeding drivers sized up

The clk_noc taps at the two ends already keep the far registers of cts_06 on their own side, so far fewer
copies are needed than in cts_06's nine. Insertion fell to 407.8 ps, but the clk_core skew rose to 36.8 ps,
above cts_05's 28.0 ps. A probe of the leaf means (late arrivals at SS) showed two causes:

* The leaf means filled the whole tolerance band below the latest leaf, from 400.6 to 428.5 ps. Of 1,511 leaves,
  253 lay more than 24 ps below the latest one.
* One register, ``g_col[3].u_column.u_pe_bot.in_ready[2]``, sat 47 um from its leaf
  (``clkbuf_leaf_30_clk_core_tap_column3_net_regs``) at 435.9 ps, 12 ps behind the rest of that leaf and the
  latest sink of the tree. The split missed it, because it grouped the registers of a leaf first and judged the
  groups. A chain of registers each less than 40 um from the next kept it in the near group.

Run 2
-----

Run 2 made the two changes that follow from this. The split now takes every register farther than 40 um from its
leaf and groups only those, and the tolerance became 18 ps. A leaf that gets a buffer can then end up to 6 ps past
the latest one, but the band narrows to about 24 ps. The split added seven copies, among them one for
``in_ready[2]`` (``clock_split_5``, 49 um from its leaf). Balancing aimed at 427.9 ps for clk_core (424.5 ps in run
1) and added 3,968 buffers there (3,176 in run 1) and 261 on clk_noc (253).

Results at the tree
-------------------

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core skew / insertion, SS (ps)
     - clk_core skew / insertion, FF (ps)
     - clk_noc stream registers about their mean, SS / FF (ps)
     - clock buffers clk_core / clk_noc
     - of them for balancing
     - register clock pins over 60 ps at TT
   * - cts_05 run 3 (place_05 database)
     - 28.0 / 422.4
     - 25.3 / 264.1
     - -7.6 to +18.3 / -5.6 to +16.0
     - 5,275 / 228
     - 3,273
     - not measured
   * - main run, stock builder (cts_06)
     - 36.1 / 515.1
     - 
     - -10.1 to +11.3 / -12.7 to +17.0
     - 
     - 2,954
     - 53
   * - run 1
     - 36.8 / 407.8
     - 25.5 / 247.3
     - -9.2 to +12.8 / -7.8 to +14.7
     - 5,309 / 360
     - 3,429
     - 0
   * - run 2
     - 26.3 / 407.4
     - 22.7 / 248.5
     - -8.0 to +9.2 / -10.2 to +9.0
     - 6,103 / 369
     - 4,229
     - 0

The main run's figures are those of cts_06, taken on its ``4_cts.odb`` with the same scripts. cts_05 ran on the
place_05 database, so the comparison with it is of the method and not of the same cells. Run 2 is no worse than
cts_05 in skew, insertion and the stream registers at either corner, and it uses more clock buffers (6,103 against
5,275 on clk_core). The worst register clock pin at TT is 47.5 ps in run 1 and
43.6 ps in run 2, and no clock gate or SRAM clock pin passes 60 ps in either.

The trunk has a cost at TT. Without the taps, the node nets drive the root buffers over the whole trunk, and eight of
the 18 clock buffer inputs over 60 ps in run 2 are the root buffers that the taps used to feed (64.1 to 111.2 ps).
The worst is ``clkbuf_0_clk_noc_tap_east_net/A``, at the far end of clk_noc's node net. Two are leaf buffers of
column 2's gate tree, seven are balancing buffers (up to 90.5 ps) and one is a copy (``clock_split_3/A``, 68.7
ps). Run 1 had the same root buffer inputs. Sign-off counts register clock pins only and would
see none of these.

After repair, the stage reported the following for run 2 (``4_cts_slack.rpt``)::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      11.7         0.0        0
   clk_core slow   hold        1.6         0.0        0
   clk_core fast   setup     421.9         0.0        0
   clk_core fast   hold       -1.7        -8.0       14
   clk_noc  slow   setup      66.2         0.0        0
   clk_noc  slow   hold       12.1         0.0        0
   clk_noc  fast   setup     206.0         0.0        0
   clk_noc  fast   hold        1.0         0.0        0

Run 1 reported +14.9 and +19.0 ps setup and -1.3 ps (3 endpoints) and +1.3 ps hold at FF. The main run's tree
stage had +17.6 and +17.9 ps setup and -4.3 ps (83 endpoints) and -1.7 ps (2) hold at FF. Hold repair stopped at
the 5% buffer cap in every run (RSZ-0060, 4,635 and 4,676 hold buffers against 4,614). Run 2 ended with 98,175
instances against 96,891, most of the difference being its 1,275 more balancing buffers. The stage took 16.4 and
15.9 minutes on 4 threads.

Global route
------------

Run 2's ``4_cts.odb`` went through the global route stage with ``route.tcl`` of the clone (``ROUTE_STEP=global``,
4 threads), and we compare it with the main run's global route stage of the same placed database (8 threads).
The route itself is no worse. Both end with no overflow on any layer, and the wire is slightly shorter (655,095
against 658,486 um over 89,027 and 87,762 nets). Before repair, on global route parasitics
(``5_1_grt_slack_before_repair.rpt``), run 2 and then the main run::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup    -119.6     -4518.2       92
   clk_core slow   hold      -17.0       -59.1       13
   clk_core fast   setup     398.0         0.0        0
   clk_core fast   hold      -28.1     -1133.2      240
   clk_noc  slow   setup      43.9         0.0        0
   clk_noc  slow   hold       10.7         0.0        0
   clk_noc  fast   setup     249.7         0.0        0
   clk_noc  fast   hold       -1.3        -2.5        5

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup    -179.0     -5095.2      102
   clk_core slow   hold      -34.2      -658.2       70
   clk_core fast   setup     362.0         0.0        0
   clk_core fast   hold      -41.8     -6862.1      899
   clk_noc  slow   setup      42.0         0.0        0
   clk_noc  slow   hold      -18.7       -54.0        8
   clk_noc  fast   setup     232.1         0.0        0
   clk_noc  fast   hold      -16.5      -145.7       49

Slew repair then added 212 buffers on 108 nets (228 on 115 in the main run) and setup repair 26 (25).

Hold repair stopped at the 1% cap in both (RSZ-0060, 985 against 972 hold buffers), and the last slew repair
added 19 buffers on 10 nets (26). The stage took 56.8 minutes on 4 threads (42.5 on 8) and ended with 99,417
instances (98,141). After repair (``5_1_grt_slack.rpt``), run 2::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      12.8         0.0        0
   clk_core slow   hold        0.6         0.0        0
   clk_core fast   setup     411.4         0.0        0
   clk_core fast   hold      -11.0       -20.7        4
   clk_noc  slow   setup       0.6         0.0        0
   clk_noc  slow   hold       15.4         0.0        0
   clk_noc  fast   setup     247.9         0.0        0
   clk_noc  fast   hold        2.1         0.0        0

The main run reported +9.0 and +10.9 ps setup and -5.6 ps (3 endpoints) and +1.9 ps hold at FF. Run 2 gains 3.8 ps
of clk_core setup but keeps only 0.6 ps on clk_noc, and its worst FF hold miss is twice the main run's.

For ``check_clock`` the global route of ``5_1_grt.odb`` was written as SPEF (``estimate_parasitics
-global_routing -spef_file``) and read at both corners. Every clock net driver was annotated. Run 2 gives:

.. list-table::
   :header-rows: 1

   * - global route parasitics, run 2
     - at the tree (placement)
     - at global route
   * - clk_core skew / insertion, SS (ps)
     - 26.3 / 407.4
     - 61.5 / 446.1
   * - clk_core skew / insertion, FF (ps)
     - 22.7 / 248.5
     - 48.8 / 279.1
   * - clk_noc stream registers about their mean, SS / FF (ps)
     - -8.0 to +9.2 / -10.2 to +9.0
     - -7.7 to +9.0 / -10.0 to +8.6
   * - register clock pins over 60 ps at TT
     - 0
     - 14 (worst 101.8 ps, ``g_col[0].u_column.g_bank[2].u_bank.count[4]``)
   * - clock buffer inputs over 60 ps at TT
     - 18
     - 53

The clk_core skew more than doubled from the tree to the global route, as it did from cts_04's tree to route_02's
extraction. The same ``check_clock`` and TT count were not run on the main run's ``5_1_grt.odb``, for lack of time.
The flow's own report of the tree on global route parasitics (``5_1_grt_tree.rpt``, late arrivals with derates)
gives clk_core at SS from 359.3 to 480.4 ps (121.1 ps) in run 2 and from 470.5 to 612.1 ps (141.6 ps) in the main
run, so run 2 is 132 ps earlier at the latest sink and 20 ps narrower by that measure.

Recommendation
--------------

The trunk with the split gives a shorter tree and cleaner clock pin slews than the stock builder, at the same
overflow and about the same repair, and we recommend it for the next full run in place of ``clock.tcl``. Its
skew at global route (61.5 ps) is still twice the target. Before that run, the root buffers should be fed
through a short repeater per column (the taps' old job, without their stage), and the 14 register pins over 60 ps
at TT should be traced (the worst three are registers of bank 2 in column 0).

What was not checked
--------------------

- Nothing was routed in detail, and no figure here comes from extraction. On route_02 the clk_core skew doubled
  from the tree to the extracted route (31.2 to 61.5 ps). Sign-off was not run on either tree.
- The leaf move and the sizing of the feeding drivers never acted. No leaf lost all its registers in either run,
  and every net that feeds a copy was driven by a BUFx12 or by a cell outside the tree's buffer list. Both paths
  are untested.
- The tolerance and the split changed together in run 2, so their shares of the 10.5 ps of skew were not
  separated. Run 1 has no global route.
- The repeater on the root net and the levels under the clock gates were not tried (see Changes). The plan's
  350 ps insertion is still missed by 57 ps at the tree, so it stays in signoff/pending.
- The root buffer inputs that the taps used to feed reach 111.2 ps at TT. Nothing limits them, and their effect on
  the routed tree and on clock uncertainty was not measured.
- The TT slew script is the trial script of cts_06 with our additions, not a check of the repository. It was seen
  to fail on an ideal clock in cts_06. Its SPEF switch was not run on a bad input, and on the SPEF it reported
  2,873 unannotated drivers, which were not looked into (``check_clock`` found every clock net driver annotated).
- ``check_clock`` and the TT count were not run on the main run's global route database, so the global route
  comparison rests on the flow's reports.
- The runs used 4 threads and the main run 8.
