place_01: first placement of the full tile
==========================================

The round-one RTL was synthesized flat at the slow corner and placed on the staggered floorplan with scan flops,
spare cells and clock gates in. The tile came out at twice the planned size: 99,550 cells and 14,131 flops after
synthesis, against about 47,000 cells and 9,000 flops in the plan. The die grew with it to 437.6 x 86.4 um at 50%
starting utilization.

::

   clk_core  WNS     49.0 ps  TNS        0.0 ps  failing endpoints 0
   clk_noc   WNS    -25.8 ps  TNS      -25.8 ps  failing endpoints 1
   utilization 52.1% (cells, taps and macros over the core)
   global route congestion: Total 4853635 1092859 22.52% 0 / 0 / 0

Timing was inside the 5% bound at placement (-50 ps and -45 ps). The cell count was the finding. ASAP7 flops have
no enable and only a QN output, so every enabled register bit costs a mux and often an inverter: the netlist held
16,884 AO21x1 and 11,829 INVx1 cells beside its 14,131 flops. The bank controllers (about 1,870 cells each, 16 of
them) and the column ports (about 2,140 each) were the largest share.

Fix carried into place_02: clock gates on wide registers with a common enable, one-hot selects in the column port,
and the throughput fixes of the drain path.
