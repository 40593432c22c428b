cts_06: leaf copies for far registers at the tree stage
=======================================================

In route_02, 45 register clock pins went over the 60 ps clock slew at TT. Most of them sit on clk_noc leaves whose
buffers the tree builder put mid-strip, while their registers lie 100 to 135 um away at both ends of the strip.
cts_06 tries a step that gives each distant group of registers its own copy of the leaf buffer, driven from the
leaf's input net and placed at the centre of the group. Each register keeps the same number of buffer stages, and
the long wire moves up to the level-3 net, which drives only buffer inputs. The step runs after the SRAM clock pins
rejoin the tree and before leaf balancing, so balancing sees the new latencies. A group counts as distant when it
lies more than 40 um from its leaf, which is the cluster diameter of the tree. Leaves that drive other logic are
left alone. The step is not in the flow.

How it was run
--------------

The flow of adf514b was cloned, and three changes were applied to the clone. These were the new
``flow/cgra_tile/clock_split.tcl``, its call in ``clock.tcl``, and ``clock_split_distance`` with a 25% slew
margin in ``setup_back.tcl``. The tree stage reads no slew margin, so the margin does not affect this run. The tree
stage files of adf514b are the same as those of 5fa6606, which built the current main run. The stage was run with
the make rule's command (``CTS_INPUT=.../4_0_slvt.odb openroad -exit -no_init -threads 4 flow/cgra_tile/clock.tcl``,
constraints ``constraints/cgra_tile.func.sdc``) on a copy of the main run's ``4_0_slvt.odb`` (RTL 8574448). It took
16.4 minutes on 4 threads, while the main run's tree stage took 24.2 minutes on 8 threads. Every comparison below
is against the tree stage of that main run (``4_cts.odb`` and its reports), and both databases were measured with
the same scripts.

The step added nine copies::

   clock split: clock_split_0 takes 6 registers of clknet_leaf_134_clk_core_regs, 57 um from its leaf
   clock split: clock_split_1 takes 5 registers of clknet_2_0_0_u_scheduler.stage_clk, 58 um from its leaf
   clock split: clock_split_2 takes 5 registers of clknet_1_1_1_clk_noc, 92 um from its leaf
   clock split: clock_split_3 takes 4 registers of clknet_4_8__leaf_clk_noc_regs, 139 um from its leaf
   clock split: clock_split_4 takes 6 registers of clknet_4_9__leaf_clk_noc_regs, 138 um from its leaf
   clock split: clock_split_5 takes 6 registers of clknet_4_10__leaf_clk_noc_regs, 141 um from its leaf
   clock split: clock_split_6 takes 2 registers of clknet_4_11__leaf_clk_noc_regs, 102 um from its leaf
   clock split: clock_split_7 takes 6 registers of clknet_4_14__leaf_clk_noc_regs, 69 um from its leaf
   clock split: clock_split_8 takes 9 registers of clknet_4_15__leaf_clk_noc_regs, 68 um from its leaf
   clock split: 9 leaf copies added

The five pins that ``clock_split_2`` takes are the CLK pins of the ``u_noc_rx.g_entry`` clock gates. The clk_noc
balancing then aimed at a later target than in the main run (507.4 ps against 496.0 ps) and added 119 buffers in
place of 115. The clk_core target stayed at 522.6 ps, with 2,844 buffers in place of 2,839. After repair the
stage reported::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      17.6         0.0        0
   clk_core slow   hold        3.3         0.0        0
   clk_core fast   setup     403.7         0.0        0
   clk_core fast   hold       -3.8       -60.6       58
   clk_noc  slow   setup      12.7         0.0        0
   clk_noc  slow   hold        3.8         0.0        0
   clk_noc  fast   setup     196.2         0.0        0
   clk_noc  fast   hold       -2.4        -5.1        8

The main run's tree stage reported the following for the same stage::

   clk_core slow   setup      17.6         0.0        0
   clk_core slow   hold        2.5         0.0        0
   clk_core fast   setup     403.6         0.0        0
   clk_core fast   hold       -4.3       -82.1       83
   clk_noc  slow   setup      17.9         0.0        0
   clk_noc  slow   hold        2.4         0.0        0
   clk_noc  fast   setup     194.2         0.0        0
   clk_noc  fast   hold       -1.7        -1.9        2

Hold repair stopped at the 5% buffer cap in both runs (RSZ-0060, 4,614 and 4,615 hold buffers), so the small
differences in hold say little about the split. The clk_noc setup loss of 5.2 ps has one cause. The worst path
launches from ``u_rst_noc_noc.stage[1]``, whose clock now arrives at 506.5 ps in place of 489.1 ps because of the
later balancing target. It ends at a ``u_noc_rx.g_entry[3]`` register behind ``clock_split_2``.

Clock pin slew at TT was measured by a short OpenROAD script that is kept with the trial and not in the repository.
It loads the TT Liberty alone (LVT and SLVT cells, the RVT INVBUF library for the port drivers and the SRAM), with
placement parasitics and the propagated clocks of the func constraints. It reads ``slew_max`` of every register
clock pin, SRAM clock pin and clock gate CLK pin, and for each pin above 50 ps it checks the figure against
``report_slews``. The script stops with a failure when a clock is ideal, and it did fail that way on this run's
database read without ``clock_tree_built``. Skew, insertion and the stream registers come from
``scripts/check_clock.tcl`` with placement parasitics, run the way ``make check-clock`` runs it.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - main run
     - with the split
   * - leaf copies added
     - 0
     - 9 (BUFx12)
   * - balancing buffers, clk_core / clk_noc
     - 2,839 / 115
     - 2,844 / 119
   * - instances after repair
     - 96,891
     - 96,910
   * - register clock pins over 60 ps at TT (of 14,646)
     - 53
     - 20
   * - of these on clk_noc
     - 27
     - 0
   * - worst register clock pin slew at TT (ps)
     - 168.5 (``u_noc_rx.write_gray[1]``)
     - 92.1 (``spare_19_SDFHx1_21``)
   * - clock gate CLK pins over 60 ps at TT
     - 6
     - 1 (``u_noc_tx.u_out_gate``, 69.5 ps in both)
   * - clk_core skew / insertion at SS (ps)
     - 36.1 / 515.1
     - 36.1 / 515.1
   * - clk_noc earliest / latest register at SS (ps)
     - 454.9 / 482.7
     - 466.4 / 490.9
   * - clk_noc skew at SS / FF (ps)
     - 27.8 / 32.4
     - 24.5 / 29.2
   * - clk_noc stream registers about their mean, SS (ps)
     - -10.1 to +11.3
     - -12.0 to +9.3
   * - clk_noc stream registers about their mean, FF (ps)
     - -12.7 to +17.0
     - -12.7 to +13.3
   * - WNS clk_noc setup at SS (ps)
     - +17.9
     - +12.7

The split clears every clk_noc register pin, and six clk_core pins drop under 60 ps as well. The 20 pins that
are left have the same slew in both runs. These are 18 pins of spare flops and two PE registers. The flow's
latency report moves the same way. clk_noc at SS runs from 423.4 to
512.3 ps in the main run and from 435.3 to 520.3 ps with the split. The trial on route_02's tree without
balancing put 36 ps on the latest clk_noc arrival. With balancing after the split, the latest register is 8.2 ps
later and the earliest is 11.5 ps later, so the clk_noc skew falls by 3.3 ps. Skew does not get worse, and
clk_core skew and insertion do not change.

The split has two side effects. The long wire now sits on the level-3 nets, and the inputs of five copies see
72.7 to 102.6 ps at TT (``clock_split_5/A`` is the worst). ``clkbuf_1_1_1_clk_noc/A`` is now at 60.3 ps. No other
buffer input on the trees crossed 60 ps. The delay of ``clock_split_2`` is 81.8 ps at SS on the worst path.
Also, two leaf buffers (``clkbuf_4_8__f_clk_noc_regs`` and ``clkbuf_4_14__f_clk_noc_regs``) lost all their
registers and now drive only their dummy load.

What was not checked
--------------------

- Nothing was routed. The slews come from placement parasitics, not from sign-off's extraction. In route_02 the
  worst of these pins read 73.7 ps on the global route estimate and 113.2 ps after extraction, so the 20 pins that
  are left and the copy inputs can end higher. The count of 14,646 pins includes every flop and is not the
  population that sign-off counts, so 53 is not comparable with route_02's 45.
- Sign-off counts register clock pins, so it would not see the slow inputs of the copies. Their effect on clock
  uncertainty and on the routed tree was not measured.
- We did not look into why the step left the spare flop leaves alone. They may lie within 40 um, or they may drive
  other loads.
- The leaf buffers that drive only a dummy load are left in place. Removing them, or moving a leaf to its far group
  when it keeps no registers, was not tried.
- The run used 4 threads and the main run used 8. The clk_core tree and its balancing came out the same to within
  five buffers, but the effect of the thread count on its own was not isolated.
