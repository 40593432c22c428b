skew_03: clock nets round a macro split after the global route, and what sets the insertion delay
==================================================================================================

Trials on route_17's databases and on the global route stages of route_18 and route_19, made while building the
mend of efe7e5d (``flow/cgra_tile/clock_detour.tcl``, the ECO's clock-slew copy in ``flow/cgra_tile/eco.tcl``
and ``scripts/check_clock_routes.py``). Each probe session ran on one to four threads beside the builds.

The own check on route_17
-------------------------

``scripts/check_clock_routes.py`` on route_17's final DEF (A0)::

   clock_routes: 3846 clock nets, 7 with over 20 um of wire beyond their pins' spanning tree, 7 of them round a macro
       55.7 um beyond  wire    78.5  tree    22.8  pins   5  clknet_leaf_23_clk_core_tap_column2_net  (round g_col\[2\].u_column.g_bank\[2\].u_bank.u_sram.u_macro)
       52.4 um beyond  wire    87.9  tree    35.5  pins   5  clknet_leaf_22_clk_core_tap_column2_net  (round g_col\[2\].u_column.g_bank\[2\].u_bank.u_sram.u_macro)
       35.6 um beyond  wire    67.1  tree    31.5  pins   5  clknet_4_5__leaf_g_col\[2\]...g_multiplier.u_mul.stage_clk  (round g_col\[2\]...g_bank\[2\]...)
       29.7 um beyond  wire    61.6  tree    32.0  pins   5  clknet_leaf_10_clk_core_tap_column3_net  (round g_col\[3\]...g_bank\[1\]...)
       26.3 um beyond  wire   127.3  tree   101.0  pins   5  clknet_leaf_32_clk_core_tap_column3_net_regs  (round three of column 2's SRAMs)
       24.9 um beyond  wire   167.3  tree   142.4  pins  13  clknet_2_1_0_clk_core_tap_column1_net  (round g_col\[1\]...g_bank\[1\]...)
       22.4 um beyond  wire   177.1  tree   154.7  pins   9  clknet_2_1__leaf_clk_core_tap_column3_net_regs  (round column 2's four SRAMs)
   FAIL clock_routes 7 clock nets go round a macro, worst 55.7 um beyond their pins' spanning tree (clknet_leaf_23_clk_core_tap_column2_net), limit 20 um

(names shortened here). route_17's B0 DEF gives the same seven nets and fails too. On the small case
``tests/cases/clock_round_macro.def`` the check fails on ``clk_round`` alone (38.0 um beyond) and passes once that
net is laid straight over the macro (``make check-clock-routes-bad``).

The global route's guides show the same detours before any detailed route: on route_17's ``5_1_grt.odb`` the guide
of ``clknet_leaf_23_clk_core_tap_column2_net`` runs 78.7 um against a 22.6 um tree, up past the SRAM's upper end
to y = 62 um on M4 and down again, and nine clock nets run over 20 um beyond their tree. So a step straight after
the global route can find them.

The split after the global route
--------------------------------

The step splits off the loads that lie across a macro from the driver of each such net onto a copy of the driver,
placed with those loads, and feeds the copy so that the moved loads keep the same cells on their clock path.

.. list-table::
   :header-rows: 1

   * - trial
     - copies
     - nets left over 20 um
     - clock group at SS, placement parasitics (report_power, scan off)
   * - first version on route_17's ``4_cts.odb`` (global route and split only; chain copied up to a net with a
       pin within 40 um on the loads' side; trunk nets and chains reaching the trunk left)
     - 22 in three rounds
     - 3 (the trunk node's net and two column tap nets)
     - 5.553 -> 5.602 mW against route_17's ``4_cts.odb``
   * - efe7e5d in route_18 (chains may also hang from the trunk node's net; the copy stands at the moved load
       nearest their centre)
     - 34 for 12 nets in two rounds, up to eight on one chain (column 3's register tree from the trunk node)
     - 0
     - 5.553 -> 5.634 mW, 5_1_grt.odb against route_17's (whole block +0.09 mW)
   * - a51fc45 in route_19's global route (the driver alone is copied, fed from its own input net; each round
       judges the nets that the copies hang from)
     - 19 for 19 nets in two rounds
     - 0
     - 5.553 -> 5.619 mW, 5_1_grt.odb against route_17's (whole block +0.08 mW)

route_17 met the power goal by 0.078 mW (16.722 against 16.8 mW outside the macros), so both versions put it at
risk by this estimate, which leaves out the detour wire that the split saves. a51fc45 saved 0.015 mW of the clock
group's rise against efe7e5d; route_18 had then routed for an hour, and a restart would have moved its end past the
session's landing time, so route_18 runs efe7e5d and 432761c takes a51fc45 back. Copies sized for their own few
loads rather than as their originals would cost less and keep the stage delays closer; that was not tried.

The ECO's clock-slew copy
-------------------------

The ECO's repair step of efe7e5d on route_17's routed database (``ECO_STEP=repair``, four threads): two register
groups over 50 ps at TT, each now on a copy of its BUFx12 leaf (``clkbuf_leaf_32_clk_core_tap_column0_net_regs``,
``clkbuf_leaf_33_clk_core_tap_column2_net_regs``) fed from the leaf's input net, 7 hold cells, worst hold 6.3 ps
after the repair, 20 nets taken up for the route, one threshold swap. The route of that repair was not run.

What sets the insertion delay
-----------------------------

The tree stage balances every leaf up to the latest one (``trunk_balance_quantile`` 1.0, 18 ps tolerance), so the
insertion delay of the whole tree is that leaf's. A probe took route_17's balancing buffers out of its
``4_1_tree.odb`` again (1,136 of them) and timed the leaves on placement parasitics at SS: 1,520 leaves on
clk_core, mean arrival of their registers from 322.4 to 473.6 ps, 446.2 ps at the 97th percentile and 403.4 ps at
the median. Every leaf above 458 ps belongs to the multiplier stage trees of column 0's and column 2's top PEs. Their
path, late arrival at each input::

   clkbuf_leaf_24_clk_core_tap_column0_net (BUFx8)            287.6
   g_col[0]...g_multiplier.u_mul.u_stage_gate (ICGx1)         345.7
   clkbuf_0_..._stage_clk (BUFx12)                            370.3
   clkbuf_3_0_0_..._stage_clk (BUFx6f)                        410.5
   clkbuf_4_0__f_..._stage_clk (BUFx4)                        434.8
   registers                                                  473.6

The stage from the leaf to the clock gate takes 58 ps: the leaf (x = 65.1 um) and the gate (x = 76.4 um) stand on
either side of column 0's bank 2 SRAM (x = 66.9 to 75.2 um). Column 2's tree has the same shape (leaf at x = 271.8
um, gate at 293.8 um, 56 ps). The split after the global route does not change this: it acts on routed guides,
and the tree stage balances on the straight wire before it. Lowering the latest leaf would lower the insertion
delay of every sink.

One attempt was made and rejected: before balancing, the buffers on the latest leaf's path went up one size at a
time, keeping the swap that lowered the latest leaf mean most (a trial of the tree stage alone on route_17's
``4_0_slvt.odb``). The trial readings after each swap were not true: it read the latest leaf down from 473.6 to
369.2 ps after nine swaps, yet after legalization and a new estimate the balancing target came out at 483.2 ps and
the balanced tree at 399.8 to 500.8 ps (route_17: 391.5 to 488.5 ps). The sizing was not kept.

A second trial at the tree stage, also rejected: before balancing, every clock net driven by a tree buffer (no
trunk net, no net under a rule of its own) gave its loads across a macro from its driver to a copy of that driver,
fed from its input net, so that the balancing would see the copies' delays (a copy of ``clock_trunk.tcl`` with the
step added, ``TREE_ONLY``, on route_17's ``4_0_slvt.odb``). It split 152 nets. The balancing target rose from 473.6
to 479.0 ps and the balancing buffers from 1,056 to 1,139; the balanced tree read 394.3 to 489.1 ps at SS on
placement parasitics (route_17: 391.5 to 488.4 ps), and the clock group 6.064 mW against 5.552 mW
(``4_1_tree_power.rpt``). The copies load the nets above them and do not shorten the latest leaf's path.

Balancing on routed parasitics, a first-order estimate
------------------------------------------------------

A probe session on route_17's final database with its SPEF read the routed delay of each of the 1,136 balancing
buffers on clk_core (late arrival at its output less that at its input, at SS: 18.7 to 40.4 ps for those chosen
below) and the worst setup slack at the data pins of every register at SS. A script then took balancing buffers
out, nearest the root first, wherever every register below one lay above the aimed latest arrival and would stay
within the aimed window once that buffer's delay was gone, starting from check-clock's sink dump of route_16's final
database (skew_02), which route_17 repeats. It
assumes that taking a buffer out moves every register below it earlier by that buffer's delay alone: the parent
net's new load, the merged net's wire, and the setup and hold of paths that start at a moved register are left
out. Window 48.1 ps:

.. list-table::
   :header-rows: 1

   * - latest arrival aimed at
     - least capture setup kept
     - buffers out
     - registers moved
     - sinks, ps
     - registers under 10 ps of setup
   * - 428.1 ps
     - none
     - 22
     - 4,468
     - 381.3 to 430.1 (3 above 428.1)
     - 64, worst -13.9 ps
   * - 428.1 ps
     - 0 ps
     - 27
     - 2,009
     - 380.7 to 428.0
     - 15, worst +0.1 ps
   * - 428.1 ps
     - 3 ps
     - 36
     - 1,923
     - 383.1 to 435.4 (15 above 428.1)
     - 10, worst +4.5 ps
   * - 428.1 ps
     - 10 ps
     - 41
     - 1,678
     - 383.1 to 450.2 (94 above 428.1)
     - none
   * - 440.0 ps
     - 10 ps
     - 4
     - 83
     - 392.3 to 450.2 (11 above)
     - none

For the 27 buffers of the second row, a second probe session listed the hold paths at FF that start at the 2,009
moved registers (up to 20 paths each with under 40 ps of slack): 2,418 endpoints. Moving each path's start earlier
by 0.62 times its shift at SS (the ratio of check-clock's insertion at FF to that at SS) and its end by its own
shift, 7 endpoints fall below 0 ps and 21 below the ECO's 5 ps margin (worst -10.3 ps, from +14.8 ps).

A third probe session listed, for the 5,579 registers later than 415 ps below some balancing buffer, their setup
paths at SS with under 45 ps of slack (up to ten per register, 1,015 paths), so that the guard could take each
path's start and end shifts both into account. Window 48.1 ps, latest arrival aimed at 428.1 ps: keeping 0 ps on
every such path, 26 buffers out and 380.7 to 430.1 ps (3 sinks above); keeping 5 ps, 36 out and 383.1 to 435.4 ps
(28 above); keeping 10 ps, 35 out and 383.1 to 441.3 ps (94 above).

So by this estimate a few dozen of the 1,136 balancing buffers, taken out on the routed database, would bring
route_17's clk_core to release 1.1's figures, but only by spending the setup slack of the registers that they move
down to about zero at SS, where the flow repairs to 10 ps. The estimate was not tried as an ECO.

Not done
--------

- The split's copies sized for their own loads.
- A tree stage that keeps a clock gate on the side of its leaf's macro, or gives the multiplier stage trees fewer
  levels.
- Balancing on routed parasitics as a step of the ECO, with setup and hold judged on the moved registers'
  paths.
