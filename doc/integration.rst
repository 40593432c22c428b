===========================================
Qinghai-CGRA tile integration notes
===========================================

``cgra_tile`` is a hard block of 406.944 x 82.080 um that abuts two neighbouring tiles along its long edges. The
outline is that of placement run place_03 and will be measured again after the final placement. The tile takes data
and configuration on a 64-bit AXI4-Stream at its west edge and returns results and status on a second stream at its
east edge, both on the NoC clock. The chip instantiates 32 of them. These notes cover what the chip must supply and
what it receives. The packet formats and port rules are in "Qinghai-CGRA tile interface".

Two steppings are delivered. A0 is the full build. B0 is a metal-only respin of A0 with two scheduler and status
changes, and it has the same outline, pins and base layers as A0.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input
     - what the chip supplies
   * - ``clk_core``
     - 1.0 GHz in functional mode, 100 MHz in shift mode. It runs during reset.
   * - ``clk_noc``
     - 1.1 GHz (909.09 ps) in functional mode, 100 MHz in shift mode. It runs during reset and needs no relation to
       ``clk_core``. It is the clock of both stream ports.
   * - ``rst_core_n``
     - active low, asserted and released at any time. A pulse lasts at least 16 cycles of each clock.
   * - ``rst_noc_n``
     - same as ``rst_core_n``. Either reset may be asserted alone.
   * - ``scan_en``
     - 0 in functional mode, 1 in shift mode

Both clocks enter as ports at the west edge, and neither is divided or generated inside the tile. Each reset is
synchronized inside the tile into both clock domains, and no outside synchronizer is needed. The tile is timed with
30 ps of setup and 8 ps of hold uncertainty on each clock, and the chip's jitter at the pins must fit within these.
What a reset of one domain alone does to traffic on the ports is given in "Qinghai-CGRA tile interface", section
"Resets".


Port timing
===========

The budgets are the specification's. They are timed at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for
hold, with 5% OCV, and count from the mean arrival of ``clk_noc`` at the tile's port registers. Those registers lie
within 30 ps of that mean at every corner.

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
tiles.

The scan ports are timed in shift mode only, at 100 MHz. ``rst_core_n``, ``rst_noc_n`` and ``scan_en`` are
asynchronous inputs.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - edge
     - pins
     - count
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``clk_core``, ``clk_noc``,
       ``rst_core_n``, ``rst_noc_n``, ``scan_en``, ``scan_in[8:0]``
     - 81
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``scan_out[8:0]``
     - 76
   * - north, south
     - none (these edges abut the neighbouring tiles)
     - 0

Signal pins are on M4 and M6. Signals inside the tile use M1 to M7, and M8 and M9 carry only the power grid. Routing
over the tile is limited to what its LEF leaves free.


Power
=====

The supply nets are ``VDD`` and ``VSS``. Their pins are on M9 at the top of the tile's grid, which runs M1 and M2
follow-pins, M5 and M6 straps, and M8 and M9 straps.

The static drop limit is 3% a rail at SS, 18.9 mV at 0.63 V, with each SRAM taken at 1.5 mW. The tile measures it
from feed points on its M9 pins that model the chip's bump array, with the bumps of each rail at a 40 um pitch in
both directions. On the 408.24 x 82.08 um outline that is 22 VDD and 20 VSS feed points in two rows (y = 21 and
61 um), each on the nearest M9 strap of its rail, as listed under ``[power]`` in the sign-off configuration. Within the tile, 9.45 mV is allowed on M8 and
M9 and 9.45 mV below. The drop in the bumps, the package and any chip-level grid above the tile is not in this
figure, and it adds to it. If the chip's bump array differs from the model, the tile's drop must be measured again
with the real bump positions.

The plan's power estimate is 64 mW a tile, 101.6 mA a rail at 0.63 V. The measured figure is given below once the
sign-off power run has been made.


Hand-off views
==============

``make views`` builds every view of A0 from a clean checkout into ``build/flow/views/``. B0 is built by its ECO
script on A0's routed database and delivers the same set.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - content
   * - GDS
     - ``cgra_tile.gds``
     - full layout with the SRAM macros merged
   * - LEF
     - ``cgra_tile.lef``
     - abstract with the pins and the obstructions of every layer
   * - Liberty
     - ``cgra_tile_SS.lib``, ``cgra_tile_TT.lib``, ``cgra_tile_FF.lib``
     - timing model at each corner, each written in its own session
   * - netlist
     - ``cgra_tile.v``
     - final netlist, with the scan chains and spare cells
   * - SPEF
     - ``cgra_tile.spef``
     - parasitics extracted from the final layout (ASAP7 has one set of extraction rules)
   * - SDC
     - ``cgra_tile.func.sdc``, ``cgra_tile.shift.sdc``
     - constraints of the functional and the shift mode

The SRAM timing inside these views comes from the typical-only fakeram7_256x32 model with a 10% derate, and any figure
that depends on it is an estimate.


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
- Descriptors. A bank descriptor is written only while no grant on that bank is outstanding.

A dropped element shows in the drop counter of the status packet (and in B0 in the sticky flag).


Figures
=======

These figures come from the sign-off runs of each stepping. Until those runs are made, a figure from an earlier run
is given with the name of that run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - A0
     - B0
   * - outline (um)
     - 406.944 x 82.080 (place_03), to be measured again after the final placement
     - same as A0
   * - placed cells
     - 86,636 instances (place_03), to be measured
     - to be measured
   * - worst setup slack at SS, ``clk_core`` and ``clk_noc`` (ps)
     - to be measured
     - to be measured
   * - worst hold slack at FF (ps)
     - to be measured
     - to be measured
   * - ``clk_core`` insertion delay and skew at SS (ps)
     - to be measured
     - to be measured
   * - ``clk_noc`` arrival at the west and east port registers, every corner (ps)
     - to be measured
     - to be measured
   * - power on the workload (mW)
     - to be measured
     - to be measured
   * - static IR drop, ``VDD`` and ``VSS`` (% of 0.63 V)
     - to be measured
     - to be measured
   * - sustained workload (operations per ``clk_core`` cycle)
     - 6.208 on the RTL (``make sim``, 4ec779e), netlist run to be made
     - to be measured
   * - sign-off verdict
     - to be measured
     - to be measured
