eco_03: the ECO's false hold figure, and a hold cell at the pin
==================================================================

route_13 and route_14 (release 1.1) end their ECO at +0.9 ps of hold at FF, under the 5 ps margin that the ECO is
to keep, at the write enable of bank 3's SRAM in column 3. The repair session had read that pin at +1.181 ps,
changed no cell, and reported 7.2 ps. This run traces why and tries a repair that does not depend on the
figure that misled it. Both steps ran on a copy of route_13's routed database and SPEF (``5_route.odb`` and
``5_route.spef``, equal in content to route_14's), beside route_14, from the branch ``eco_hold``.

The cause
---------

``scripts/eco_probe.tcl`` repeats the ECO repair session of release 1.1 (3 threads) and prints, after each step,
the hold slack at that pin at FF and the signal nets that have no wire::

   probe: before: hold at we_in (fast) 1.181 ps; wire 1; wireless
   probe: after remove_fillers: hold at we_in (fast) 1.181 ps; wire 1; wireless
   probe: after start_incremental: hold at we_in (fast) 1.181 ps; wire 1; wireless
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   probe: after repair_design: hold at we_in (fast) 1.181 ps; wire 1; wireless
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   probe: after repair_hold: hold at we_in (fast) 10.641 ps; wire 1; wireless _003391_
   probe: after rereading the SPEF: hold at we_in (fast) 1.181 ps; wire 1; wireless _003391_
   probe: after end_incremental: hold at we_in (fast) 1.181 ps; wire 1; wireless _003391_

The path is ``sram_write$_SDFF_PN0_/QN`` (SDFHx1) to an inverter (``_072034_``, INVx1) to ``we_in``; the net from
the flop to the inverter is ``_003391_``. ``repair_timing -hold`` changed no cell, but after it that net had lost its
wire and the path read +10.6 ps; with the SPEF read again it read +1.181 ps. So the repair tried a change on the
path, took it back, and the net it had touched was then timed without its extracted parasitics (the session has no
estimate to fall back on, EST-0027) while the global router's incremental callback took its wire. The repair
stopped on that false figure. The tool's source is not installed here; this is read from the session's own
figures. route_10's ECO (runs/route_10.rst) showed the same: its hold repair reported no edit and the failing
endpoint's net lost its wire.

The fix on the branch
---------------------

``flow/cgra_tile/eco.tcl`` on ``eco_hold`` no longer calls ``repair_timing -hold`` in the ECO. A new procedure,
``pad_hold``, takes the endpoints under the margin (plus 1 ps, as before) on the extracted parasitics, worst first,
one at a time: it puts a hold cell at the endpoint pin (``insert_buffer -load_pins``), tries the kit's HB1 to HB4
until the endpoint reaches the margin at every corner, keeps the largest that leaves setup at that endpoint at the
10 ps setup margin, and names every endpoint it leaves. Nothing is taken back by the resizer, so no net is timed on an
estimate but the new ones. The global route's hold repair (with its 10 ps margin) is unchanged.

Results on route_13's routed database
-------------------------------------

Repair step (``ECO_STEP=repair``, 3 threads, 6.1 min, 5.2 GB)::

   eco: worst hold before the repair 1.2 ps
   eco: HB1xp67_ASAP7_75t_L at g_col[3].u_column.g_bank[3].u_bank.u_sram.u_macro/we_in, hold 1.2 -> 11.9 ps, setup 731.1 ps
   eco: 1 hold cells; 0 endpoints left under 6 ps:
   eco: worst hold after the repair 7.2 ps, the new nets without wires
   eco: 2 nets rerouted
   eco: 0 threshold swaps; 2 signal nets without wires

Detail step (``ECO_STEP=detail``, 8 threads, from 23:23): violations by pass 3 / 2 / 2 / 0, then extraction and
the slack table on the extracted wires (``5_eco_slack.rpt``), against release 1.1's ECO on the same database::

   clock    corner  check   release 1.1 (route_13)   eco_03
   clk_core slow    setup          3.5                 3.5
   clk_core slow    hold           9.1                 9.1
   clk_core typical hold           9.8                 9.8
   clk_core fast    hold           0.9                 7.3
   clk_noc  slow    setup         40.6                40.6
   clk_noc  fast    hold          10.4                10.4

So the ECO keeps its 5 ps margin at every corner on its extracted wires (+7.3 ps at FF), with one hold cell, and
setup at SS is unchanged. The session was then killed by the kernel's out-of-memory killer (30 GB, while route_14's
sign-off ran its gate-level simulations beside it) after writing ``5_eco.odb``, ``5_eco.spef`` and the slack table,
and before its last timing report and run-time line; those two are missing.

Not done
--------

- The leakage recovery, finish and sign-off were not run on this ECO's database, so sign-off's hold after the
  leakage swaps (+4.8 ps in release 1.1) is not known for it. The leakage stage keeps 5 ps of hold
  (``leakage_hold_margin``), which it did not hold in release 1.1 either: route_13's leakage stage started at
  +0.9 ps.
- Not merged into the flow of release 1.1: every stage from the ECO on would change, and no full build of it
  was run. It is the ECO of the next build.
- pad_hold was run on one endpoint only; with many endpoints under the margin (route_07's ECO at 10 ps had
  thousands) a cell at each pin would cost more cells than a repair that shares buffers upstream.
