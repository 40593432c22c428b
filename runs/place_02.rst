place_02: drain pipelining and clock gates
==========================================

This run placed 77353df, which paces host DATA words, keeps two drain commands in flight and holds two packets in
noc_tx. Synthesis gave 86,297 cells (15,010 flops, 354 clock gates), 13% fewer than place_01.

::

   clk_core  WNS    -87.5 ps  TNS     -477.6 ps  failing endpoints 11
   clk_noc   WNS      6.2 ps  TNS        0.0 ps  failing endpoints 0
   Startpoint: u_out_engine.cmd_bank[2]$_DFF_P_
   Endpoint: g_col[3].u_column.g_bank[1].u_bank.drain_avail[9]$_SDFF_PN0_

Every failing endpoint was on the new drain command path: the command register in out_engine, at the east end, fed
a bank's drain_avail update in the same cycle, through the bank index decode and a 10-bit subtract. The fix is in
the RTL, not in the flow: each column registers the drain command before its banks decode it, and out_engine keeps
its decisions seven cycles apart instead of six so that it never decides on a count older than the command
(4ec779e). The throughput cost is nil because two commands are in flight: the workload stays at 6.208 ops/cycle.
