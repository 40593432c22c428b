route_15: make signoff of the reset-synchronizer RTL, and its sign-off after the reset-port constraint fix
=========================================================================================================

The first layout of the RTL with synchronous reset synchronizers and the port gating of s_axis_tready and
m_axis_tvalid by the reset pin (4a24ec2), built as ``make signoff FLOW_THREADS=12`` in a clean clone of b8809e5,
with ``build`` a link to an empty folder under /var/cache, started 2026-12-25 at 09:14, one invocation. The
machine was replaced at about 13:20 while the run's B0 stage ran, and the build folder went with it: the figures
below were read from the run's logs and reports while it ran, and no file of the run is left to read again.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - stage
     - ended, time
     - result
   * - synthesis to detailed placement
     - 09:19
     - ``1_synth.v`` 52a3d604..., chip area 15,588 um2 after synthesis; WNS +21.2 ps (clk_core) and +36.1 ps
       (clk_noc) at placement, 53.0% utilization, 0 overflow in the placement's global route
   * - tree
     - 7.1 min
     - setup +27.0 ps at SS, hold +9.9 ps at FF
   * - global route
     - 18.9 min
     - 0 overflow; setup +10.0 ps (clk_core) and +10.0 ps (clk_noc) at SS, hold +10.1 ps at FF; hold buffers by
       round 87 / 1,453 / 5
   * - detailed route
     - 100.4 min, 34.5 GB
     - violations by pass 21,063 / 2,189 / 1,241 / 42 / 11 / 4 / 4 / 0; 566,914 um of wire; extracted setup
       +5.1 ps at SS, hold +1.8 ps at FF
   * - ECO
     - 4.6 min repair, 23.8 min route, 31.6 GB
     - 4 hold cells (three HB1 at SRAM write-data pins, one HB3 at a scan input), 12 violations to 0; ``worst
       hold 6.1 ps over the corners on the extracted wires, margin 5 ps``
   * - leakage recovery
     - stopped
     - make stopped with rc 2: the leakage stage's shift-mode check read -118.2 ps from rst_noc_n to
       m_axis_tvalid

The shift-mode miss came from the constraints, not from the layout. The SDC gave the reset ports their input
delay against the clock with ``-reference_pin`` at the mean arrival of clk_noc (321.8 ps), so the launch of the
new path from the rst_noc_n pin to the m_axis_tvalid gating counted from the tree's latency while the path itself
starts at the pin. 06380b4 gives the reset ports their input delay from the clock's source (``-clock clk_core``
or ``-clock clk_noc``, 0 ps, without the reference), so the 900 ps bound of the reset ports counts from the pin.
On the run's ECO database with that SDC: m_axis_tvalid +203.6 ps and s_axis_tready +326.2 ps, in both modes.

Continuation at 06380b4
-----------------------

The clone was pulled to 06380b4 and make continued from the ECO database with every stage file before it held
as made (``make -o`` for each of ``2_floorplan`` to ``5_eco.spef``), since the SDC is an input of the floorplan
and tree stamps and the held stages were built from the earlier SDC:

- leakage recovery: 64 SL to L and 50,469 L to R; standard-cell leakage at SS 1.079 to 0.712 mW; shift setup
  +172.4 ps, hold 7.8 ps over the corners.
- finish: setup +5.1 ps (clk_core) and +14.4 ps (clk_noc) at SS, hold +7.8 ps at FF; GDS written; the layout
  picture is ``route_15.png``.

A0 sign-off
-----------

``signoff run signoff/cgra_tile.toml -j 12`` at 06380b4 on that database::

   SIGNOFF FAIL cgra_tile: 27 passed, 1 failed (electrical)

electrical failed on capacitance in func and shift modes at FF, one pin: ``_092987_/Y`` (AOI21x1_ASAP7_75t_SL,
net ``_000290_``), 23.07 fF against its limit of 23.04 fF, on sign-off's own extraction. The flow's report of
the same database showed no pin over its capacitance limit. Every other group passed: drc, lvs, routing, slack,
crossings, gatesim, mutants, rtl, ir, goals and record (18 of 18) among them. Figures: power 86.063 mW, of which
16.792 mW outside the macros (goal 16.8), setup 0.005149 ns, hold 0.007797 ns, cell area 12,445 um2, 566,920 um of
wire, 77,504 cells after synthesis.

The fix (ebaad7e) makes the repairs aim below the capacitance limit: ``repair_design -cap_margin 10`` at global
route and ``-cap_margin 5`` in the ECO on the extracted wires. It changes the layout, so it goes into the next run
from an empty folder, not into an ECO on this database.

Own checks
----------

Seen before the machine was replaced: check-floorplan passes (9 chains of 1,739 to 1,743 flops and one of 680;
2,242 unused spares, 2.364%; farthest logic 25.1 um; 44 synchronizer flops, none on a chain), check-vt passes
(0.2% SLVT), reset-cones passes on the synthesized netlist, reset-x passes on the synthesized and on the final
netlist. scan-sim and check-clock ran when the machine was replaced and gave no result; ``make b0`` had started
at about 13:10 and gave no result.
