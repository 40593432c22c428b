cts_03: four more clock trees on the place_05 database
======================================================

cts_02 left clk_core with 181.1 ps of skew and 571.0 ps of insertion at SS against the plan's 30 and 350 ps. We
built four more trees from the same database (``4_0_slvt.odb`` of place_05, RTL of 8574448), each with one change
aimed at a cause that cts_02 showed, and compared them at the tree step with placement parasitics and no repair.
Each was a copy of the tree part of ``flow/cgra_tile/clock.tcl`` (SRAM clock pins off, tree, SRAM buffers back)
with the change named below, on 2 threads, about 5 minutes each. None of them is in the flow.

Where the latency goes
----------------------

The latest register on the stock tree (``g_col[3]...g_bank[0].u_bank.buffer_tail[18]``, 571 ps at SS) gets its
clock through the port (51.3 ps, a BUFx2 driver on 12.8 fF), two buffers that carry the net from the west pin to
the middle of the strip (144.7 ps at the root buffer), five levels of the top tree (311.5 ps), two delay buffers
that the builder adds to match the clock gates' branches (401.9 ps), a leaf buffer, a clock gate and the gate's own
two-level tree (529.8 ps). The builder puts the 450 clock gates on a tree of their own and inserts delay buffers on
the register tree to meet them.

By register, on the stock tree with ``-balance_levels`` (tree 1 below), the 2,929 ungated clk_core registers lie
between 499 and 570 ps and the 10,977 gated ones between 449 and 574 ps, so the gated branches set the skew.

Trees
-----

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - clk_core min / max / skew (ps, SS)
     - clk_noc min / max / skew (ps, SS)
     - s_axis registers about their mean (ps, SS)
     - m_axis registers about their mean (ps, SS)
   * - cts_02
     - stock builder, SRAM pins on own buffers
     - 389.9 / 571.0 / 181.1
     - 418.8 / 530.1 / 111.3
     - -115.9 to +36.3
     - -15.1 to +15.9
   * - 1
     - ``-balance_levels``
     - 392.2 / 573.6 / 181.4
     - 420.1 / 530.8 / 110.7
     - -116.1 to +35.6
     - -15.8 to +15.8
   * - 2
     - ``-balance_levels -no_insertion_delay``
     - 326.7 / 566.2 / 239.5
     - 235.9 / 509.9 / 274.0
     - -12.2 to +74.1
     - -206.5 to +21.7
   * - 3
     - clock gates sized to their load (ICGx1 to ICGx5 up to 44 sinks), those gates drive their registers
       directly, trees only on the root nets and the 39 larger gated nets (``-clk_nets``)
     - 340.1 / 549.1 / 209.0
     - 283.2 / 466.6 / 183.4
     - -14.5 to +34.4
     - -115.0 to +18.9
   * - 4
     - every gated net listed in ``-clk_nets``, no sizing
     - 364.5 / 548.8 / 184.3
     - 283.2 / 466.6 / 183.4
     - -14.5 to +34.4
     - -115.0 to +18.9

Without the builder's insertion-delay balancing (trees 2 to 4) the registers behind clock gates come later than
the ungated ones and the skew grows, while insertion falls by at most 25 ps. ``-balance_levels`` changes nothing
here. Before repair, trees 2 to 4 also had four to ten times the hold violations of the stock tree (up to 3,207
endpoints at FF).

Result
------

The stock tree of cts_02 stays in the flow, and cts_02's database goes on to routing. With this and the two earlier
trees, three different attempts have missed the plan's skew and insertion, so both stay in signoff/pending with the
best figures. What limits them is the depth of the path from the west pin to the middle of the strip (145 ps before
the tree starts) and the two-level tree that the builder puts under each of the 450 clock gates. The plan's trunk
with column trees, with the gates placed at one depth of the column trees, was not built.
