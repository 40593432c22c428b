===========================================
Qinghai-CGRA tile integration notes
===========================================

``cgra_tile`` is a hard block of 408.24 x 82.08 um (the outline of place_05) that abuts two neighbouring tiles along
its long edges. The chip instantiates 32 of them. Each tile takes data and configuration on a 64-bit AXI4-Stream at
its west edge and returns results and status on a second stream at its east edge, both on the NoC clock. The packet
formats and port rules are in "Qinghai-CGRA tile interface".

Two steppings are delivered. A0 is the full design. B0 is a metal-only respin of A0 with two changes in the
scheduler and the status, and it keeps A0's outline, pins and base layers.

The figures in these notes are those of release 1.4, whose release run route_21 built the RTL of 4a24ec2 with the
flow of ebb4eeb. Its A0 keeps release 1.3's placement, tree and detailed route (route_17) and balances the clock
tree again after the route (the ECO and the stage after it resize tree buffers). On A0 sign-off
finds zero router violations, no DRC or LVS error, setup and hold met at every corner in both modes, and no clock
pin over its 60 ps clock-slew limit at TT.


Pins
====

Signal pins sit on the two short edges only. The long edges abut the neighbouring tiles and carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - edge
     - pins
     - count
     - layer
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``clk_core``, ``clk_noc``,
       ``rst_core_n``, ``rst_noc_n``, ``scan_en``, ``scan_in[8:0]``
     - 81
     - M4
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``scan_out[8:0]``
     - 76
     - M4
   * - north, south
     - none
     - 0
     -
   * - top of the grid
     - ``VDD``, ``VSS``
     - 2
     - M9

Both clock pins lie within 2 um of the middle of the west edge, where the clock trees start. The other pins are
spread along their edge with at least two tracks between them.

Every signal pin is on M4, clear of the supply straps (route_02 had 47 pins on M6, three of them shorted to the M6
straps at the west edge; the flow has placed every pin on M4 since route_03). ``make views`` fails on a signal pin
on any other layer, and on route_21 it passes.

Signals inside the tile use M1 to M7, and M8 and M9 carry only the power grid. The abstract obstructs M1 to M9 over
the whole outline, so the chip routes nothing across the tile.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - clock
     - what the chip supplies
   * - ``clk_core``
     - 1.0 GHz in functional mode and 100 MHz in shift mode. It runs during reset.
   * - ``clk_noc``
     - 1.1 GHz (909.09 ps) in functional mode and 100 MHz in shift mode. It runs during reset and needs no relation
       to ``clk_core``. It is the clock of both stream ports.

Neither clock is divided or generated inside the tile. The tile is timed with 30 ps of setup and 8 ps of hold
uncertainty on each clock, and the chip's jitter at the pins must fit within these.

Each clock has its own tree from its pin. The chip sees the tree as insertion delay in the Liberty views, where
each clock pin has a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc. The figures below are the rise values
of these arcs in the views that ``make views`` writes from route_21's final database (release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``clk_core`` (ps)
     - ``clk_noc`` (ps)
     - conditions
   * - SS
     - 362.7 to 416.4
     - 264.0 to 298.1
     - 0.63 V, 100 C
   * - TT
     - 274.5 to 316.8
     - 200.0 to 226.7
     - 0.70 V, 25 C
   * - FF
     - 223.0 to 262.9
     - 163.1 to 188.5
     - 0.77 V, 0 C

The plan asks for 350 ps of insertion and 30 ps of skew on ``clk_core`` at SS. Our own clock check measures 420.1 ps
and 36.1 ps on route_21 (register clock pins, arrivals midway between early and late, macro clock pins included),
so both are missed. At FF it measures 265.0 ps and 31.7 ps. The tree of route_21 has 3,207 buffers, no dummy loads
and 441 clock gates on ``clk_core`` for 13,963 sinks, 15 levels deep; the ECO and the stage after it sized 93 and 56
of its buffers again on the extracted wires to balance it. On ``clk_noc`` the check measures 305.5 ps and 22.0 ps
at SS. Three ``clk_core`` nets of route_21's A0 run round an SRAM more than 20 um beyond the spanning tree of their
pins (our own ``make check-clock-routes``, worst 29.7 um); the balance reads their delays as laid.
Sign-off finds no clock pin over its 60 ps slew limit at TT (worst 45.2 ps). The chip must balance its clock
distribution against the views rather than against the plan.

B0 keeps A0's tree cells and clock wires, but not quite its delays. B0's route can put its new wires at minimum
spacing beside clock nets, and in route_11 the coupling made every ``clk_core`` pin of B0 2.0 to 5.6 ps later than
A0's at SS (b0_clock_01). ``make b0`` therefore runs the same check on B0's final database and SPEF. On route_21's
B0 it measures 422.3 ps of insertion and 36.1 ps of skew on ``clk_core`` at SS (A0: 420.1 and 36.1 ps), 266.6 and
31.5 ps at FF, and the stream registers of ``clk_noc`` within 13.1 ps of their mean at SS. The B0 views carry their
own figures.


Resets and scan
===============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - input
     - use
   * - ``rst_core_n``
     - Active low. It can be asserted and released at any time, and a pulse lasts at least 16 cycles of each clock.
   * - ``rst_noc_n``
     - Same as ``rst_core_n``. Either reset may be asserted alone, or both in any order.
   * - ``scan_en``
     - 0 in functional mode and 1 in shift mode. It is a static test input and is not timed.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - Nine scan chains. Chains 0 to 7 shift on ``clk_core`` and chain 8 on ``clk_noc``.

Each reset is synchronized inside the tile into both clock domains, assertion and release alike, so no outside
synchronizer is needed. The reset pins are asynchronous inputs: the views bound them to one ``clk_noc`` period inside
the tile, to the synchronizers and through the gating of ``s_axis_tready`` and ``m_axis_tvalid`` by ``rst_noc_n``, and
give them no hold relation. What a reset of one domain alone does to traffic on the ports is given in "Qinghai-CGRA tile
interface", section "Resets".

Every flop except the synchronizer flops is a scan flop. The chains are stitched after the clock tree is built, in
the order of the tree, so that consecutive flops mostly share a leaf buffer and few hops need a hold buffer. Each
clk_core chain takes one piece of every column from west to east, and the clk_noc chain follows its own tree. In
shift mode both clocks run at 100 MHz, the scan ports have 4,000 ps outside the tile in each direction, every clock
gate is open and the SRAMs are not enabled. The scan flops have a QN output only, so every hop inverts, and a chain
of odd length returns its input inverted. The chain file of route_21 (the same as route_17's) gives these lengths:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 14 14 12

   * - chain
     - 0
     - 1, 3, 5
     - 2, 4, 6
     - 7
     - 8
     - all
   * - flops
     - 1,739
     - 1,741 each
     - 1,740 each
     - 1,743
     - 680
     - 14,605
   * - returns its input
     - inverted
     - inverted
     - as sent
     - inverted
     - as sent
     -

The lengths change with every tree, and the chain order can be traced in the netlist view. ``make scan-sim``
shifts 96 bits through each of the nine chains of route_21's final netlist, with none wrong.


Port timing
===========

The budgets are the specification's. They are timed at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for
hold, with 5% OCV, and count from the mean arrival of ``clk_noc`` at the tile's port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - ports
     - max delay outside
     - min delay outside
     - conditions
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - 400 ps input delay
     - 0 ps
     - driven by BUFx2_ASAP7_75t_R
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``
     - 410 ps output delay
     - 0 ps
     - 5 fF load

Every stream input goes to a register within 10 um of its pin, and every stream output is driven from a register
within 10 um of its pin. The chip can therefore use the whole 400 ps and 410 ps for its own wires and logic between
tiles. Sign-off reads 12.2 ps of port skew on ``clk_noc`` at SS on route_21, within its limit of 45.5 ps. The
plan keeps the port registers within 30 ps of their mean arrival at every corner, and our own clock check
finds them within 14.0 ps at SS and 8.3 ps at FF on route_21.

The Liberty views count from the clock pin instead, with the tree included. For example, on route_21 (the first
entry of each table, as the check of ``make views`` reads it):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc (ps)
     - SS
     - TT
     - FF
   * - ``clk_noc`` to ``m_axis_tvalid`` rise
     - 681.4
     - 503.0
     - 399.1
   * - ``s_axis_tvalid`` hold to ``clk_noc`` rise
     - 126.7
     - 107.6
     - 95.2


Power
=====

The supply nets are ``VDD`` and ``VSS``. Their pins are the M9 straps at the top of the tile's grid, which runs M1
and M2 follow-pins, M5 and M6 straps, and M8 and M9 straps.

The static drop limit is 3% a rail at SS, 18.9 mV at 0.63 V. We split it into
9.45 mV on M8 and M9 and 9.45 mV below. The sign-off IR check feeds the tile from points on its M9 straps that model
the chip's bump array, with the bumps of each rail at a 40 um pitch in both directions. On the 408.24 x 82.08 um
outline that gives these feed points, each on the M9 strap of its rail nearest the bump:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - rail
     - x (um)
     - y (um)
     - points
   * - ``VDD``
     - 4.6, 44.6, 84.6 and so on every 40 um to 404.6
     - 21.0 and 61.0
     - 22
   * - ``VSS``
     - 25.0, 65.0, 105.0 and so on every 40 um to 385.0
     - 21.0 and 61.0
     - 20

The sign-off IR check reads 1.89% (11.9 mV) on VSS and 1.86% (11.7 mV) on VDD on route_21 with these feed points,
and its power run reads 86.0 mW on the workload at SS. The drop in the bumps, the package and any chip-level grid
above the tile is not in this figure, and it adds to it. If the chip's bump array differs from this model, the
tile's drop must be measured again with the real bump positions.

Sign-off puts 69.3 mW of the 86.0 mW in the 16 SRAM macros on route_21. Its instance table gives them 45.3 mW from
the typical-only fakeram7_256x32 model and sums to 62.0 mW, and the other 24.0 mW equals the locked limits' 1.5 mW
for each macro. That share is not a measured figure, so the power and the IR drop are estimates. Outside the
macros the tile draws 16.7 mW, within sign-off's goal of 16.8 mW, and the specification's section "Power by group"
breaks both down. The plan's estimate was 64 mW.


Hand-off views
==============

``make views`` writes every view of A0 from its final database into ``build/flow/views/``, together with
``MANIFEST.txt``, which lists each file with its size and SHA-256 checksum. Beyond the ASAP7 kit and the
fakeram7_256x32 views, they need nothing from the build machine.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - content
   * - GDS
     - ``cgra_tile.gds``
     - full layout with the cells and SRAM macros merged
   * - LEF
     - ``cgra_tile.lef``
     - abstract with the pins and an obstruction over every layer
   * - Liberty
     - ``cgra_tile_ss.lib``, ``cgra_tile_tt.lib``, ``cgra_tile_ff.lib``
     - timing model of the functional mode at each corner, each written in an OpenROAD session that has only that
       corner loaded
   * - netlist
     - ``cgra_tile.v``
     - final netlist with the scan chains and spare cells, without taps, fill and decap
   * - SPEF
     - ``cgra_tile.spef``
     - parasitics extracted from the final layout. ASAP7 has one set of extraction rules, so this file serves every
       corner.
   * - SDC
     - ``cgra_tile.func.sdc``, ``cgra_tile.shift.sdc``
     - constraints of the functional and the shift mode, as written by ``write_sdc`` with every helper resolved

The Liberty models are written from constraints without the port driving cell, because ``write_timing_model`` would
otherwise add the driver's delay to every arc. Each model carries the clock trees as insertion delay.

``make views`` checks the views before it finishes, and fails if any check fails:

- each Liberty carries its own corner's voltage and temperature, and its clock-to-output, hold and insertion arcs
  fall by at least 5% from SS to TT and from TT to FF, so a model written with another corner's delays fails
- the abstract reads into OpenROAD, its pins are those of the Liberty, every signal pin is on its own edge and on M4,
  the clock pins are at mid-west, and both supplies have M9 shapes
- each SDC holds only plain constraints and object queries, creates both clocks and sets ``scan_en`` for its mode.

``make views-check-bad`` shows the check failing on views with one fault of each kind.

Inside the Liberty views the SRAM timing comes from the typical-only fakeram7_256x32 model, with a 10% derate at
every corner, so any arc that passes through an SRAM is an estimate. The stream port arcs do not pass through one,
because each stream port has its own register beside its pin.


Stream rates
============

Both stream ports can move one beat per ``clk_noc`` cycle. Inside the tile, DATA words enter the banks at most every
other ``clk_core`` cycle, which is one element per cycle or one payload beat every 4 ``clk_core`` cycles. ``noc_rx``
holds 8 beats and then holds ``s_axis_tready`` low, so a long DATA packet is taken at about a quarter of the port
rate.

``noc_tx`` holds 16 beats, which is two whole packets of up to 8 beats. A packet starts on ``m_axis`` only when all
its beats are in the FIFO, and it then follows as fast as ``m_axis_tready`` allows. ``out_engine`` issues a drain
only when ``noc_tx`` has room for the whole packet, so while ``m_axis_tready`` stays low the banks keep their
data.


Host rules
==========

The tile never stalls its inbound stream on a full bank, and it drops what does not fit. The software that sends
packets keeps three rules.

- Credit. For each bank it writes, the host sends at most 512 minus the count of the last status packet, minus the
  elements it has sent to that bank since the STATUS request of that packet. A DATA packet counts against every bank
  in its mask.
- One status request at a time. The host waits for the status packet before it sends the next CTRL STATUS.
- Descriptors. A bank descriptor is never written while a grant or a drain of that bank is outstanding or the bank
  is eligible for a drain. A bank that the host reads is idle once a status packet shows it closed with count 0, or
  open with fewer than 29 elements and no further writes to come.

A dropped element shows in the drop counter of the status packet (and in B0 in the sticky flag).


A0 figures
==========

These are the figures of route_21, release 1.4's release run (RTL of 4a24ec2, flow of ebb4eeb), judged by
``signoff run`` in both modes and by our own checks. The plan's clock skew and insertion are missed, and they
stand in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - route_21
     - source
   * - outline
     - 408.24 x 82.08 um (33,508 um2)
     - sign-off goals
   * - cells
     - 77,504 synthesized; 94,655 instances placed (taps, spares, tree and repair buffers included),
       12,426 um2 of cell area, 54.8% utilization
     - sign-off, check-floorplan
   * - worst setup slack at SS, both modes
     - +6.9 ps (``clk_noc`` +25.1 ps in the flow's report)
     - sign-off
   * - worst hold slack
     - +24.0 ps at SS, +12.3 ps at TT, +5.7 ps at FF, both modes
     - sign-off
   * - slew and capacitance
     - no pin over Liberty's limits at any corner
     - sign-off
   * - ``clk_core`` insertion and skew at SS
     - 420.1 ps and 36.1 ps
     - check-clock
   * - clock-pin slew at TT
     - 0 of 14,649 pins over 60 ps, worst 45.2 ps
     - sign-off
   * - power on the workload at SS (estimate)
     - 86.0 mW, 16.8 mW of it outside the macros (16.765 mW against the goal of 16.8 mW)
     - sign-off
   * - static IR drop (estimate)
     - 1.89% (11.9 mV) on VSS, 1.86% on VDD
     - sign-off
   * - sustained workload
     - 6.208 operations per ``clk_core`` cycle
     - sign-off bench
   * - routing, DRC and LVS
     - 0 router violations, 0 deck errors, 0 shorts and 0 opens
     - sign-off

Setup and hold slack include the paths to and from the SRAMs, timed on the typical-only model, so they are estimates
where such a path is the worst. On route_21 neither the worst setup path (``g_col[1].u_column.g_bank[3].u_bank.reader[1]``
to ``g_col[1].u_column.u_col_port.g_lane[0].credit[1]``) nor the worst hold path at FF touches an SRAM.

The hold slack at FF is +5.7 ps, from ``g_col[2].u_column.u_pe_bot.g_buffer[1].tail[10]`` to
``g_col[2].u_column.u_pe_bot.head[31]``. The ECO stage aims at 5 ps of hold at every corner on the extracted wires,
which is the margin that a metal-only respin such as B0 needs. On route_21 it ended at +2.6 ps (``eco: worst hold
2.6 ps over the corners on the extracted wires, margin 5 ps``; its hold cells aim 1 ps above the margin on wires that
the route then lays), the clock stage after it left +2.6 ps, and the leakage recovery after them left +5.7 ps. The 8 ps hold uncertainty of the tile's SDC is inside that figure. The sign-off tool's notes
(``signoff help closing``, section "asap7, at 20,000 cells and more") report hold inside a block read 4 to 6 ps
worse in flat chip timing than in the block alone, so the chip's own flat run should confirm this path.

B0
==

B0 changes two things, both taken from placed spare cells with at most 30 gates. At each 64-token boundary the
scheduler keeps the current subgraph while it stays ready, instead of yielding to a lower-numbered ready one. A
sticky flag is set when an element is dropped at a full or closed bank, and a status request reads it (status beat
6, bit 12) and clears it. No cell moves and every layer below M1 matches A0, so the outline, the pins and the views'
pin layout stay those of A0.

B0 is built by ``make b0-eco`` on A0's final database, by these scripts: ``mk/b0.mk`` (the stages),
``eco/b0.patch`` (the RTL change), ``flow/cgra_tile/b0_dump.tcl`` (A0's netlist, cell places and free spares),
``b0_struct.tcl`` (the B0 RTL as simple gates), ``b0_cones.py`` (the changed registers' cones, cut where A0 has the
signal), ``b0_map.tcl`` (the cones mapped onto the spare types), ``flow/cgra_tile/b0_eco.tcl`` (rewiring and the
incremental route of the touched nets), ``scripts/check_b0_gates.tcl`` and ``scripts/xor_base.py`` (the gate count
and the base-layer XOR). Its views are the same set as A0's, written by ``make b0-views``. These are the figures of
route_21's B0, built by ``make b0`` on route_21's A0 and judged by ``signoff run signoff/cgra_tile_b0.toml`` in
both modes. The ECO took 19.9 min and 33.0 GB at its peak.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - route_21, B0
     - source
   * - change
     - 29 placed spares (one flop), 28 new nets, 67 rerouted, 0 router violations; 0 cells added, removed, moved or
       swapped; 17 base layers equal to A0's by XOR; 2,213 free spares left in 94,655 instances (2.34%), every
       type within 28.6 um of all logic (target 30 um)
     - check-b0, ECO report
   * - worst setup slack at SS, both modes
     - +6.9 ps (``clk_noc`` +24.9 ps in the flow's report)
     - sign-off
   * - worst hold slack
     - +24.0 ps at SS, +12.3 ps at TT, +5.7 ps at FF, both modes
     - sign-off
   * - slew and capacitance
     - no pin over Liberty's limits at any corner
     - sign-off
   * - ``clk_core`` insertion in the views
     - 418.5 ps at SS, 318.6 ps at TT, 264.5 ps at FF (A0: 416.4, 316.8 and 262.9 ps)
     - views check
   * - ``clk_core`` insertion and skew at SS (check-clock on B0's database)
     - 422.3 ps and 36.1 ps (A0: 420.1 ps and 36.1 ps), 31.5 ps of skew at FF
     - ``make b0-clock``
   * - ``clk_noc`` stream registers about their mean
     - 13.1 ps at SS, 9.1 ps at FF
     - ``make b0-clock``
   * - clock-pin slew at TT
     - 0 of 14,649 pins over 60 ps, worst 45.21 ps
     - sign-off
   * - power on the workload at SS (estimate)
     - 86.0 mW, 16.770 mW of it outside the macros
     - sign-off
   * - static IR drop (estimate)
     - 1.89% on VSS, 1.86% on VDD
     - sign-off
   * - sustained workload
     - 6.208 operations per ``clk_core`` cycle
     - sign-off bench
   * - routing, DRC and LVS
     - 0 router violations, 0 deck errors, 0 shorts and 0 opens
     - sign-off

The views of B0 are estimates in the same way as A0's where they rest on the typical-only SRAM model.

B0's worst setup path at SS is A0's (``g_col[1].u_column.g_bank[3].u_bank.reader[1]`` to
``g_col[1].u_column.u_col_port.g_lane[0].credit[1]``), at +6.9 ps on both, and its worst hold at every corner equals
A0's to within 0.001 ps. In route_11 B0
lost 3.7 ps of setup and 0.8 ps of hold at FF, because the ECO's rerouted nets coupled onto clock nets that had
lost their spacing rule (b0_clock_01). Which nets' wires B0's route moved in route_21 was not traced. Both slacks
are inside the tile's 30 ps setup and 8 ps hold uncertainty, and the chip's own flat run should confirm them.
