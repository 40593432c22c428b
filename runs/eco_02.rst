eco_02: hold margin for a metal-only respin, and leakage recovery, on route_11's routed database
==============================================================================================

Two changes to the end of the flow, run on copies of route_11's ``5_route.odb`` and ``5_route.spef`` on 3 threads,
by hand with the stage scripts' commands (not through make). Nothing in route_11's folder was written.

The hold margin
---------------

route_11's ECO repaired only hold below zero, so A0 shipped with +1.3 ps at FF and its B0 with +0.5 ps. To find
what a metal-only respin takes from A0, every endpoint of route_11's A0 and B0 final databases was timed on its own
extracted wires (hold at FF within 30 ps, hold at SS within 40 ps, setup at SS within 60 ps) and the two were
compared endpoint by endpoint. B0's cells are A0's, so any change comes from its 79 new and rerouted nets and the
clock nets that lost their non-default rules:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints compared
     - largest loss (ps)
     - endpoints losing over 1 ps
     - example
   * - hold, FF
     - 9,617
     - 2.1
     - 24
     - ``g_col[2]...u_pe_bot.head[53]/D`` 21.9 to 19.8 ps
   * - hold, SS
     - 1,334
     - 3.4
     - 23
     - ``g_col[2]...u_pe_bot.head[59]/D`` 39.8 to 36.4 ps
   * - setup, SS
     - 103
     - 7.3
     - 24
     - ``g_col[1]...u_pe_bot.g_buffer[3].tail[14]/D`` 35.5 to 28.2 ps

Sign-off's worst hold moved by -0.8 ps at FF and -1.0 ps at TT in route_11 (A0 +1.325 and +7.32 ps, B0 +0.507 and
+6.37 ps); in route_09 and route_10 it moved by less than 0.6 ps either way. We set the margin to 5 ps at every
corner, the largest measured loss (3.4 ps) with 1.6 ps to spare, and the setup margin stays at the 10 ps of repair,
which covers the 7.3 ps. The reasoning for the chip top is in the specification (Timing budgets, Hold).

The ECO stage now loads SS, TT and FF and repairs hold to 5 ps with setup held at 10 ps. On route_11's route it
found the 8 endpoints below 5 ps at FF::

   eco: worst hold before the repair 1.3 ps
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% |   5.350 |   0.000 | g_col[0]...pair[63]$_DFF_P_/SI
   eco: 14 nets rerouted
   eco: 15 signal nets without wires
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 0.
   eco: worst hold 4.8 ps over the corners on the extracted wires, margin 5 ps

It added 7 hold buffers (105,857 to 105,864 instances). The repair took 5.2 minutes, and the route 55.0 minutes at
29.7 GB, two full passes of the strip on 3 threads. The margin was missed by 0.16 ps on one endpoint,
``g_col[1]...u_pe_bot.g_store[5].entry_value[26]/SI``: it was at 4.90 ps before, the repair counted it above 5.35 ps
with its new net estimated, and it came back from the route at 4.84 ps. The ECO now aims 1 ps above the margin for
that reason. That version was not run.

Leakage recovery
----------------

``flow/cgra_tile/leakage.tcl`` (``make leakage``) is a stage of its own between the ECO and finish. It needs the
extracted wires of the ECO's result, and extraction drops the router's patches from the session's database, so the
ECO session cannot swap after its own extraction and still save the database. A stage of its own also keeps the
routed ECO from running again when only the swap settings change. Every logic cell outside the clock network, the
flops, the clock gates, the spares and the RVT cells with mismatched FF arcs whose output has 10 ps of setup at SS
goes up one flavour. Then, in rounds, the swaps on any path that fell below its floor go back (setup 10 ps at SS,
hold 5 ps at every corner, or the slack before where that was lower, and no new slew or capacitance violator). The
shift mode is timed on the result in a second session. Before the first swap of each master pair the script
compares the two abstracts (size, each pin's shapes and the obstructions on routing and cut layers), and all 83
pairs used were equal. The kit's three LEF files were also compared in full: the 212 masters of each flavour are
equal apart from their threshold implant layers (LVTN/LVTP, RVTN/RVTP, SLVTN/SLVTP).

::

   leakage: 74201 candidates with 10 ps of setup or more at SS
   leakage: round 1, 2225 setup and 1 hold endpoints below their floor, slew and capacitance violators 3 0, 9171 swaps undone
   leakage: round 14, 1 setup and 0 hold endpoints below their floor, slew and capacitance violators 0 0, 7 swaps undone
   leakage: g_col[1].u_column.u_pe_bot.head[68]$_DFF_P_/D keeps failing, its fan-in goes back
   leakage: round 16, 0 setup and 0 hold endpoints below their floor, slew and capacitance violators 0 0, 0 swaps undone
   swaps: 36 SL to L, 60634 L to R
   standard-cell leakage at SS: 1.211 mW before, 0.810 mW after
   leakage: shift mode setup 358.3 ps at SS, hold 4.8 ps over the corners

The stage took 21.9 minutes at 4.6 GB, and the finish stage then wrote the final database, netlist and GDS.

.. list-table:: Slack in ps (the flow's tables, extracted wires; clk_core unless named)
   :header-rows: 1

   * - figure
     - route (route_11)
     - after the ECO
     - after leakage recovery
     - sign-off of the final database
   * - setup, SS (func)
     - +5.8
     - +5.7
     - +5.9
     - +5.863
   * - setup, SS (shift)
     - +396.3 (route_11 sign-off)
     - not timed
     - +358.3
     - +380.9
   * - hold, SS
     - +10.7
     - +10.7
     - +10.4
     - +10.42
   * - hold, TT
     - +7.3
     - +8.7
     - +8.4
     - +8.385
   * - hold, FF
     - +1.3
     - +4.8
     - +4.8
     - +4.839
   * - clk_noc setup SS / hold TT / hold FF
     - +63.2 / +13.7 / +8.2
     - +63.1 / +13.7 / +8.2
     - +63.4 / +13.9 / +8.1
     - in the above

``signoff run signoff/cgra_tile.toml --only power`` and ``--only slack,electrical`` with ``-D flow`` on this build
passed (power 276 s). Sign-off's hold is the same in both modes. Power on the workload at SS:

.. list-table:: Power in mW (sign-off, workload at SS; macro figures are estimates)
   :header-rows: 1

   * - figure
     - route_11
     - this run
   * - ``power_mw``
     - 89.03
     - 88.28
   * - ``power_mw - macro_power_mw``
     - 19.77
     - 19.02
   * - leakage (macros included)
     - 3.41
     - 2.91
   * - combinational
     - 5.14
     - 4.38
   * - sequential / clock
     - 6.83 / 7.80
     - 6.84 / 7.80

The goal of 16.8 mW outside the macros is not met by this step alone: it gives 0.76 mW of the 2.98 mW needed.

A fault in this run: the filter that keeps the RVT XOR2, XNOR2 and half-adder cells (whose FF arcs in the kit's
later RVT FF Liberty do not match SS, STA-1111) compared the wrong way round, so 2,424 of the L to R swaps are
XOR2 and XNOR2 cells. Their FF timing in this run, and in its sign-off, may rest on the SS arcs. The filter is fixed
(5149fe6), and the fixed stage was run again on the same ECO database, in 19.6 minutes::

   leakage: round 15, 0 setup and 0 hold endpoints below their floor, slew and capacitance violators 0 0, 0 swaps undone
   swaps: 40 SL to L, 58401 L to R
   standard-cell leakage at SS: 1.211 mW before, 0.835 mW after
   leakage: shift mode setup 358.3 ps at SS, hold 4.8 ps over the corners

Its slack table equals the first run's (setup +5.9 ps at SS, hold +10.4 / +8.4 / +4.8 ps at SS / TT / FF, clk_noc
+63.4 ps). Its result was not finished nor signed off, so its power on the workload was not measured; by the
stage's own leakage figure it keeps 0.38 of the 0.40 mW that the first run saved.

Fill. The stage places the fill again so that fillers follow the implant of the cells beside them. The database
grew from 213,082 to 328,946 instances, more and smaller fillers. Decap counts before and after were not compared.

Not checked
-----------

- The ECO with its 1 ps aim above the margin, and any ECO through make. The stamps were checked with ``make -n`` in
  a scratch folder: a change to ``leakage.tcl`` redoes the leakage and finish stages, and nothing else.
- Routing, DRC, LVS, IR, clocks and the rest of sign-off on this final database. The GDS now holds RVT cells
  beside LVT fillers and cells; the kit's DRC deck was not run on it.
- B0 on this A0, and check-clock, scan shift and reset-x on it.
- TT in the endpoint comparison of A0 and B0 (only SS and FF were compared endpoint by endpoint).
