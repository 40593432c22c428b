cts_02: clock trees on the current RTL
======================================

The same clock stage as cts_01, run by ``make cts`` on the place_05 database (8574448), so that the tree matches
the RTL that is in the repository. It took 9.2 minutes on 8 threads and 2.0 GB; 93,809 instances after repair.

::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      13.1         0.0        0
   clk_core slow   hold       -8.8       -17.2        3
   clk_core fast   hold      -19.1      -673.1      107
   clk_noc  slow   setup      16.4         0.0        0
   clk_noc  fast   hold      -19.3       -42.5        4
   clk_core slow       389.9     571.0     181.1  insertion MISSED, skew MISSED
   clk_noc  slow       418.8     530.1     111.3  insertion MISSED, skew MISSED

Setup is met after the tree; hold at the fast corner is 19 ps short on 107 clk_core endpoints before routing,
where cts_01 ended at -15.4 ps. The skew is the same story as in cts_01, and the report shows where it comes from:
the worst pairs run from a register on the ungated tree (``u_scheduler.grant_valid``, 527.8 ps at SS) to a clock
gate's own clock pin (``u_scheduler.u_stage_gate``, 289.4 ps): the tree reaches the clock pins of clock gates
about 240 ps earlier than registers on the ungated tree. The next tree should balance the gates' outputs rather than their inputs, or build the plan's
trunk with column trees. Global and detailed route have not been run on this tree.
