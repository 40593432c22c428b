cts_09: a lighter clock tree and scan chains in tree order (tree-stage trials)
=============================================================================

Release 1.0's power breakdown (route_11's sign-off, instances.tsv, workload at SS) puts 7.49 mW of the 19.78 mW
outside the macros in the clock tree's buffers and inverters: 4,442 BUFx2 from the leaf balancing (1.66 mW), 1,951
BUFx12 from the tree builder (3.04 mW), 264 BUFx8 leaves under the taps (2.27 mW) and 847 dummy loads. Of its
9,509 hold buffers about 8,400 drive a scan input. Three causes were read off route_11's tree-stage database:

- The balancing pads every early leaf separately, one BUFx2 a round for up to eight rounds, although whole
  columns and whole gated subtrees are early together. Columns 1 and 2 arrived about 50 ps before column 0 and 3
  (``4_1_tree_unbalanced.rpt``: minimum 327 to 344 ps against 386 to 390 ps at SS), so every leaf in them was
  padded on its own.
- The builder picks its buffers with a maximum-capacitance derate of 0.01, which favours the largest, so every
  node and every leaf below a clock gate is a BUFx12, with a median output slew of 16 ps at SS on placement
  parasitics.
- The chains are stitched after global placement in eight horizontal bands along the strip, so consecutive flops
  hang on different leaves and gates, and hold repair pads the skew between leaves hop by hop.

Changes
-------

- ``balance_leaves`` (flow/cgra_tile/clock_balance.tcl) finds for each early leaf the highest node of the tree
  whose every leaf is early by more than the tolerance, and puts the round's buffer in front of that node. A
  driver with an on-time branch below it gets a buffer beside it that takes only its own registers.
- ``size_clock_buffers`` (flow/cgra_tile/clock_size.tcl) gives each leaf the smallest of BUFx3, BUFx4, BUFx6f,
  BUFx8 and BUFx12 whose loads see at most 35 ps at SS, and each node the smallest of BUFx6f, BUFx8 and BUFx12,
  after the leaf copies and before the balancing. The tree builder runs with ``-dont_use_dummy_load``.
- ``reorder_scan_chains`` (flow/cgra_tile/scan_order.tcl) walks each column's part of the tree depth first, with
  the branches of a node from west to east by the mean x of their flops and the flops of one leaf in a
  nearest-neighbour walk. Each column's list is cut into eight equal pieces, and chain k takes piece k of every
  column from west to east, so that it crosses a column three times and still runs from its scan_in on the west
  edge to its scan_out on the east edge. clk_noc's chain follows its own tree. The chain file is written anew,
  buffers left without loads are removed (12), and spare flops stay on their chains. Chains are 1,737 to 1,741
  flops long (release 1.0: 1,739 to 1,740).

Trials
------

Each trial is the tree stage (clock_trunk.tcl with ``TREE_ONLY=1``, 3 threads) of the commit under test in a
scratch copy, from ``4_0_slvt.odb`` of route_11's ``3_place.odb`` (md5 47081cc7), on 2026-12-24 from 07:28. Power
is ``report_power`` at SS on placement parasitics with OpenSTA's default activity and scan_en held at 0, so it
compares trees and is not the workload's figure; with scan_en left at its default, the chain order alone moved
the sequential and combinational power by 2 and 9 mW. Skew and insertion are check-clock's on the tree-stage
database with placement parasitics (the routed figures of release 1.0 were 42.8 and 430.4 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock power (mW)
     - balancing buffers
     - latest leaf at SS (ps)
     - note
   * - route_11
     - release 1.0
     - 8.30
     - 4,442
     - 466.2
     - check-clock skew 26.7 ps, insertion 442.9 ps, 6,546 buffers and 847 dummy loads on clk_core
   * - t1
     - balancing at the highest early node
     - 6.98
     - 572
     - 466.2
     - skew 23.8 ps, insertion 441.6 ps, 2,706 buffers
   * - t2
     - t1 with the builder's derate at 1.0, no dummy loads
     - 6.25
     - 712
     - 474.5
     - the 264 leaves under the taps became BUFx4 with a median of 46 ps and up to 87 ps at SS: rejected
   * - t3
     - t1 with every leaf and node sized down to BUFx3, no dummy loads
     - 5.43
     - 1,257
     - 491.5
     - the smaller nodes put 25 ps on the latest leaf, and the rest were padded to it: rejected
   * - t4
     - t3 with dummy loads
     - 5.76
     - 1,126
     - 494.7
     - rejected as t3
   * - t5
     - leaves sized only, no dummy loads
     - 5.78
     - 899
     - 469.8
     -
   * - t6
     - leaves sized, nodes no smaller than BUFx6f, no dummy loads (the flow since d8704b7)
     - 5.52
     - 1,164
     - 466.1
     - skew 25.8 ps, insertion 441.5 ps, 3,298 buffers and no dummy loads on clk_core

The scan order was judged on route_11's own tree: its ``4_1_tree.odb`` with the chains stitched again, then the
rest of the tree stage (``TREE_REUSE=1``, 4 threads), against the same run without the new order.

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers on scan inputs only
     - on functional pins only
     - on both
     - setup clk_core SS
     - hold FF
   * - route_11's tree, band chains
     - 3,371
     - 1,041
     - 368
     -
     -
   * - route_11's tree, chains in tree order
     - 133
     - 1,432
     - 3
     -
     -
   * - t6 with chains in tree order
     - 84
     - 1,427
     - 6
     - +23.1 ps
     - +9.3 ps

Before the repair, the hold misses at FF fell from 3,567 endpoints (-35.2 ns in all) to 685 (-19.5 ns) with the
new order on route_11's tree.

Not checked here
----------------

These figures rest on placement parasitics. The routed tree, the workload's power and the global route's hold
repair are judged by the first routed run of the flow at d8704b7. Insertion stays about 440 ps at the tree stage:
the latest leaves sit below a clock gate, nine to ten levels under the trunk node, and no trial cut levels.
