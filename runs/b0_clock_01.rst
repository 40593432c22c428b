b0_clock_01: B0's clock tree and wires against A0's
===================================================

A measurement on route_11's final databases, with no flow stage run again. B0's skew, insertion and stream
registers had been given as A0's, on the grounds that a metal-only respin keeps the tree, but check-clock had never
run on B0, and B0 lost 3.7 ps of setup at SS on a path whose cells the ECO did not touch. We ran ``make b0-clock``
(faad81d) on route_11's B0 ``6_final.odb`` and ``6_final.spef``, check-clock on A0's with ``CHECK_CLOCK_DUMP`` on
both, compared every net's routed wires between the two final databases, and timed the worst paths of both with
their own SPEF in OpenSTA (one thread, functional SDC).

Clock tree
----------

check-clock on B0 (``make b0-clock``, 1.5 minutes)::

   PASS clock_tree_clk_core          0 unbuffered     0 unbuffered     13957 sinks, 13957 traced, 6546 buffers, 847 dummy loads, 441 gates, depth 14, largest fanout 21
   clk_core slow    13957    389.9    433.9     44.0      433.9   16 from 394.0 to 421.9
   clk_core fast    13957    246.5    277.1     30.6      277.1   16 from 250.1 to 274.4
   FAIL clock_skew                   44.0 ps          limit 30.0 ps    clk_core at slow
   FAIL clock_insertion              433.9 ps         limit 350.0 ps   clk_core at slow
   PASS port_registers_clk_noc_slow  14.4 ps          within 30.0 ps   clk_noc at slow, 152 registers
   PASS port_registers_clk_noc_fast  13.2 ps          within 30.0 ps   clk_noc at fast, 152 registers

The same script on A0's database gave route_11's own figures again, to the tenth of a ps.

.. list-table::
   :header-rows: 1

   * - check-clock, route_11
     - A0
     - B0
   * - ``clk_core`` at SS: earliest, latest pin, skew
     - 387.6, 430.4, 42.8 ps
     - 389.9, 433.9, 44.0 ps
   * - ``clk_core`` at FF: earliest, latest pin, skew
     - 244.8, 274.6, 29.8 ps
     - 246.5, 277.1, 30.6 ps
   * - ``clk_core`` macro clock pins at SS
     - 391.8 to 419.6 ps
     - 394.0 to 421.9 ps
   * - ``clk_core`` clock gate pins at SS
     - 242.0 to 292.9 ps
     - 244.2 to 295.2 ps
   * - ``clk_noc`` at SS: earliest, latest pin, skew
     - 280.5, 313.2, 32.7 ps
     - 280.8, 313.4, 32.6 ps
   * - ``clk_noc`` stream registers about their mean, SS and FF
     - 14.5 and 13.2 ps
     - 14.4 and 13.2 ps
   * - tree on ``clk_core``
     - 6,546 buffers, 847 dummy loads, 441 gates, depth 14
     - the same

Pin by pin (the two dumps), every one of the 13,957 ``clk_core`` pins arrives later in B0: by 2.0 to 5.6 ps at SS
(median 2.3 ps, 13,032 pins within 2.5 ps) and by 1.6 to 3.8 ps at FF. ``clk_noc`` moves by 0.1 to 0.4 ps. B0 keeps
both plan targets missed, by 1.2 ps more skew and 3.5 ps more insertion than A0.

Wires
-----

The ECO's report names 58 nets that it rerouted (21 new, the rest reconnected) and none taken up for pin access.
We compared the two final DEFs, which the sessions wrote from the databases beside them. Each net's routing was read
into a sorted set of segments (layer, ends and extensions), vias and patches, so that the order in which the router
wrote its paths does not count, and the special nets were compared as text. The comparison reports a copy of B0's
DEF with one segment added to one clock net as exactly that net rerouted. On the databases themselves, a short
OpenROAD script compared each net's ``dbWire`` by its number of entries, its shape count and four sampled entries.
The same 59 nets differ, and 920 clock nets as well. Those 920 are equal entry by entry once the rule entries and
the default-width flags are left out: B0's router wrote them back without the rules that the ECO had taken off. A
script that decodes every wire into shapes in OpenROAD took over 20 minutes on A0 alone and was stopped.

.. list-table::
   :header-rows: 1

   * - nets, A0 to B0
     - signal
     - clock
     - supply
   * - routed wires unchanged
     - 89,489
     - 7,140
     - 2 (special nets, equal as text)
   * - the ECO's own nets
     - 37 reconnected, 21 new, 1 removed (the output of ``_074845_``, left without a load)
     - none
     - none
   * - changed beyond those
     - 0
     - 0
     - 0
   * - non-default rule removed
     - none
     - 927 (the ``CTS_NDR_*`` root rules and ``clock_trunk``)
     - none

The ECO's nets went from 402.9 to 1,078.2 um of wire, which is the router's whole change (544,432 to 545,107 um).
The non-default rules have the default widths on every layer, so taking them off changes spacing, not the wires
already drawn.

The router touched nothing else, but the extraction did change. Of the nets present in both SPEFs, 9,877 have a
different total capacitance, 8,999 of them by less than 0.01 fF. 269 nets outside the ECO's own differ by 0.05 fF or
more (246 signal, 23 clock), and 258 of them have a new or removed segment of an ECO net running alongside on the
same layer within 200 nm.

Cause
-----

Before its route the ECO takes the non-default rules off the 927 clock nets (``clear_clock_ndrs``, from drt_01),
because the router, reading a routed database back, found thousands of spacing markers on them at M1 and M2. The
clock wires keep the double spacing they were routed with, but the tracks beside them are now free to the ECO's
nets at the LEF's spacing, half the rules' spacing. From B0's ECO log on route_11::

   non-default rules taken off 927 nets before the route
   new nets: 21, nets rerouted: 58
   nets rerouted for pin access (DRT-1231): none

Two cases decide the timing:

- ``clknet_0_g_col[2].u_column.u_pe_bot.g_buffer[2].head_clk``, a root net under ``CTS_NDR_280`` in A0, now has
  ``net4874`` (22.3 um) and ``_021591_`` (19.1 um), both rerouted by the ECO, on the neighbouring M6 tracks at 64 nm
  centre to centre. Its coupling to them is 2.55 and 2.17 fF, and its total goes from 9.26 to 11.98 fF.
- ``net7464``, the trunk from ``wire7465`` to ``clk_core_trunk_node``, gains 0.53 fF to ``_016000_`` on the next M4
  track and 0.23 fF to ``b0_net_4`` (15.13 fF in all, +0.60 fF). The trunk node's input then arrives 1.3 to 1.6 ps
  later, and every ``clk_core`` pin about 2.2 ps later at SS.

The worst setup path at SS, from ``g_col[2].u_column.u_pe_bot.head[53]`` to ``g_col[1].u_column.u_pe_bot.head[68]``
D, is launched through the first of these nets (``report_checks -format full_clock_expanded`` on each database)::

   A0      3   10.814   21.247   31.888  343.214 ^ clkbuf_0_g_col[2].u_column.u_pe_bot.g_buffer[2].head_clk/Y (BUFx12_ASAP7_75t_L)
   B0      3   13.534   24.266   33.072  346.748 ^ clkbuf_0_g_col[2].u_column.u_pe_bot.g_buffer[2].head_clk/Y (BUFx12_ASAP7_75t_L)
   A0                   22.383    2.716  345.930 ^ clock_balance_clk_core_891/A (BUFx2_ASAP7_75t_L)
   B0                   26.394    3.947  350.695 ^ clock_balance_clk_core_891/A (BUFx2_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - worst setup path at SS, clk_core (ps)
     - A0
     - B0
     - change to the slack
   * - launch clock at ``head[53]`` CLK
     - 436.1
     - 441.9
     - -5.8 (trunk 2.2, ``head_clk`` branch 3.6)
   * - capture clock at ``head[68]`` CLK, less the period
     - 369.4
     - 371.6
     - +2.2 (trunk)
   * - clock reconvergence pessimism
     - 19.8
     - 20.0
     - +0.2
   * - data path, CLK to D
     - 884.6
     - 884.9
     - -0.3
   * - slack
     - +5.8
     - +2.1
     - -3.7

Within 40 ps of the worst, every path launched from ``head[53]`` loses 3.4 to 7.3 ps. The paths to ``head[77]`` and
``g_buffer[3].tail[14]`` also lose 3.8 ps in their data, where ``_036042_`` (the ``east_in_tok[77]`` net) gains
1.0 fF to the new ``b0_net_20`` on the next M4 track. Paths captured in ``g_col[2].u_column.u_pe_bot`` through the
same root net gain 2.1 ps, the ``u_bank.sram_address[0]`` path gains 0.9 ps through
``clknet_0_clk_core_tap_column2_net_regs`` (+1.48 fF to ``_021599_``), and the rest move by less than 0.3 ps,
because the trunk's delay reaches launch and capture alike. Hold at FF follows the same pattern: the path into
``u_scheduler.ready[0]`` SI goes from +1.3 to +0.5 ps because its capture clock, through
``clknet_0_clk_core_tap_column2_net_regs``, arrives 1.0 ps later than its launch clock.

So B0's tree is A0's in cells and wires but not in delay. Its figures must be measured on B0, and ``make b0`` now
does so. Where the ECO's wires land beside a clock net is the router's choice in each build, so another build's B0
can gain as well as lose (a path captured through such a net gains).

Not checked
-----------

- The release check's B0, which gained 0.4 ps, was not analysed; its databases are not on this machine.
- Paths were timed in the functional SDC at SS and FF only. Scan shift and TT were not timed here (sign-off times
  both modes at every corner on each database).
- ``make b0`` as a whole was not run with the new step. ``make b0-clock`` ran on the release run's B0 database and
  failed on skew and insertion as check-clock fails on A0.
- No fix was tried. Keeping spacing to the clock nets in B0's route (a rule on M3 and above only, where drt_01 saw
  no trouble, or blockages beside the trunk and root nets) is open.
