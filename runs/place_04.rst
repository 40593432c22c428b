place_04: the drain command register, merged
============================================

This run placed 4ec779e, where each column registers the drain command before its banks decode it. Synthesis gave
76,089 cells (14,445 flops, 450 clock gates) and 15,495 um2 with the macros; the die is 408.7 x 82.1 um.

::

   clk_core  WNS    -56.0 ps  TNS     -851.9 ps  failing endpoints 39
   clk_noc   WNS     12.4 ps  TNS        0.0 ps  failing endpoints 0
   Startpoint: g_col[3].u_column.drain_cmd_q[4]$_DFF_P_
   Endpoint: g_col[2].u_column.g_bank[0].u_bank.claim[8]$_SDFF_PP0_
   utilization 52.7% (cells, taps and macros over the core)
   global route congestion: Total 4234775 838382 19.80% 0 / 0 / 0

The new register was there, but only once: the bank and count fields of the four column copies had the same inputs,
so synthesis merged them into the copy in column 3, and column 2's banks were fed from it across a column. The fix
(8574448) loads a column's copy only with that column's commands, so the four copies differ and stay in their
columns. This run missed the 5% bound by 6 ps; the record stays because it showed the merge.
