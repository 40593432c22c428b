place_03: smaller bank controllers
==================================

This run placed the bank controller that keeps queue positions instead of counters (about 1,260 cells each instead
of 1,734). Its netlist was synthesized before the column's drain command register landed, so the place_02 paths are
still there, shorter. Synthesis gave 74,994 cells and 15,417 um2 with the macros. The die shrank to
406.9 x 82.1 um.

::

   clk_core  WNS    -30.1 ps  TNS     -171.1 ps  failing endpoints 13
   clk_noc   WNS     42.8 ps  TNS        0.0 ps  failing endpoints 0
   utilization 52.7% (cells, taps and macros over the core)
   global route congestion: Total 4209467 817609 19.42% 0 / 0 / 0
   FLOW CHECKS PASS

The five worst endpoints all end in a bank's drain_avail or claim register and start at out_engine's command
register, which 4ec779e registers in the column. Timing is inside the 5% bound. The picture shows each column's
cells in its own colour around its two macro pairs. Cells outside the columns (stream units, scheduler, out_engine)
are not coloured.

.. image:: place_03.png
