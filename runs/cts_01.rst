cts_01: first clock trees and global route, on the place_03 database
====================================================================

The first clock-tree run took the place_03 database (86,636 instances). The SRAM clock pins were taken off the net
before the tree was built and hung back on the ungated register tree afterwards, each behind its own buffer; a
first attempt hung them below a bank clock gate, which the path report showed, and was rebuilt. The SDC was read
again after the tree, setup and then hold were repaired with the slow and fast corners loaded.

Before repair::

   clk_core slow setup WNS -70.6 TNS -1212.3 (45)   hold WNS -72.5 (1706)
   clk_core fast setup +376.5                      hold WNS -64.3 (3268)
   hold misses at fast with scan_en free: 3608 (2660 scan SI, 665 SRAM inputs at the macro's 50 ps, 283 D)

Hold repair with BUFx2 alone stopped at RSZ-0060 after 8,985 buffers with hold TNS still at -19.8 ns. With the HB
hold cells allowed it reached -0.18 ns within 3,900 buffers and then stalled; the kept run caps hold buffers at 5%
(4,493 buffers).

After repair, placement parasitics::

   clk_core slow setup WNS +11.8 (0 failing)   hold WNS -3.1 TNS -3.1 (1)
   clk_core fast setup +396.2                  hold WNS -15.4 TNS -75.0 (17)
   clk_noc  slow setup +14.2                   hold WNS -4.5 (1)
   clk_noc  fast setup +191.8                  hold WNS -29.1 TNS -94.4 (4)
   latency min/max/skew: clk_core slow 375.6/555.2/179.6, fast 224.0/324.3/100.3
                         clk_noc  slow 388.0/523.1/135.1, fast 232.4/329.1/96.7
   port registers about their mean, slow: s_axis -94.4/+15.9, m_axis -20.9/+10.0

Setup is met and hold is within 30 ps before routing. The clock plan is not: skew is 180 ps against 30 and the
insertion delay reaches 555 ps against 350 at SS, and the s_axis port registers spread 94 ps below their mean, where
sign-off allows 30 ps on ASAP7 (the 87 registers counted there include clock gates). The tree is the stock
builder's over 450 clock gates; the plan's trunk along the strip with per-column leaf trees is not built yet.

Global route on this tree (adjustments 0.45, 0.35, 0.25, 0.2, 0.15 on M2 to M7) had no overflow on any layer
(usage 22.15%, M2 40.1%) and 652,715 um of wire; on its parasitics clk_core setup fell to -137.2 ps before repair.
A first repair met setup but its hold repair stalled at -0.3 ps, adding a useless buffer each iteration, and was
stopped; the kept run caps hold buffers at 1% of instances there (33.6 minutes, 3.1 GB, 95,358 instances)::

   clk_core slow setup WNS +7.5    fast hold WNS -0.6 (2 endpoints)
   clk_noc  slow setup WNS +14.7   fast hold WNS +4.1
   latency min/max/skew at SS: clk_core 402.8/606.5/203.7, clk_noc 407.0/518.6/111.5
   utilization 56.3%, 121 SLVT cells, overflow 0

Not yet run: detailed routing, antenna check, fill, the ECO stage, GDS, views and sign-off. place_05, the
placement of the current RTL, replaces place_03 as the input of the next tree. The clock plan's targets are listed
in signoff/pending (clock_skew, clock_insertion).
