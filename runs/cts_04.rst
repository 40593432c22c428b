cts_04: leaf balancing after the clock tree
===========================================

cts_03 showed that the stock tree is not short of depth but uneven: registers behind the 450 clock gates reach
their clock up to 120 ps before the ungated ones. cts_04 keeps the stock tree of cts_02 and then balances its
leaves (``flow/cgra_tile/clock_balance.tcl``, commit 69b0617). Each leaf net is grouped by its driver, and the
mean SS arrival of its registers is compared with the 97th percentile of all leaf means. A leaf more than 6 ps
early gets one BUFx2 in front of its driver (a clock buffer's input, or a clock gate's clock pin) per round,
for up to eight rounds. The target is fixed in the first round, so that the buffers do not raise it.

We tried the step at the tree stage on the cts_02 tree before putting it in the flow. Figures are from
``scripts/check_clock.tcl`` with placement parasitics, where a pin's arrival is the midpoint of its early and
late arrival, so that the 5% clock derate is not counted as skew. The SRAM clock pins are included.

.. list-table::
   :header-rows: 1

   * - balancing
     - buffers added
     - clk_core skew / insertion at SS (ps)
     - clk_noc stream registers about their mean at SS (ps)
   * - none (cts_02 tree)
     - 0
     - 117.6 / 535.7
     - -13.5 to +32.8
   * - 90th percentile, 10 ps
     - 2,204
     - 39.8 / 537.5
     - -7.8 to +24.3
   * - 97th percentile, 6 ps (in the flow)
     - 3,632
     - 31.2 / 545.0
     - -7.5 to +13.2

Hold before repair improves with the skew, since most misses came from early capture clocks. The clock stage
of place_05 with balancing (``make route FLOW_BUILD=build/flow_b``, 16.2 minutes on 8 threads) then gave:

::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      15.3         0.0        0
   clk_core slow   hold       -1.3        -1.4        2
   clk_core fast   hold       -4.1      -195.8      270
   clk_noc  slow   setup      12.3         0.0        0
   clk_noc  fast   hold       -3.4       -19.3       11

against +13.1 ps setup and -19.1 ps hold at FF for cts_02. The balancing costs about 470 um2 of BUFx2 and
clock power in 3,632 more buffers, and it raises the insertion delay by about 10 ps. Insertion stays far from
the plan's 350 ps; the path from the west pin to the middle of the strip and the tree under each clock gate set
it (cts_03).
