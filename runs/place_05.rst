place_05: both clocks met at placement
======================================

This run placed 8574448, where each column loads only its own drain commands and each scan_out is gated with
scan_en. Synthesis gave 75,602 cells and 15,484 um2 with the macros; 86,136 instances were placed (6,852 taps) on a
408.2 x 82.1 um die.

::

   clk_core  WNS     67.3 ps  TNS        0.0 ps  failing endpoints 0
   clk_noc   WNS     44.4 ps  TNS        0.0 ps  failing endpoints 0
   utilization 52.4% (cells, taps and macros over the core)
   global route congestion: Total 4230099 810876 19.17% 0 / 0 / 0

The worst clk_core path is now the column's own drain command register into a bank's drain_avail (+67.3 ps),
followed by PE operand selects into the neighbour's input buffer (+76.8 ps), which is the one-cycle ALU hop the
plan budgeted. The worst clk_noc path runs from the NoC reset synchronizer to s_axis_tready (+44.4 ps): one
synchronizer gates the ports at both ends of the strip.

Compared with place_04, the drain path moved from -56.0 ps to +67.3 ps with no change in cell count worth noting
(75,602 against 76,089). Ideal clocks: hold, skew and insertion are for the clock-tree stage.

.. image:: place_05.png
