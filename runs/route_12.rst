route_12: the first routed run of the lighter tree and the chains in tree order
===============================================================================

A development run of A0, not ``make signoff`` of one commit. The flow of d8704b7 (cts_09's tree, scan chains in
tree order) ran by make from a clone at that commit, in a build folder that held route_11's placed database with
its stamps (``3_place.odb`` was made again at 10 threads and came out bit for bit route_11's, md5 47081cc7). The
tree, global route and detailed route ran at 10 threads on 2026-12-24 from 08:30, beside helper sessions. The ECO
stage was release 1.0's, then finish, views and ``signoff run signoff/cgra_tile.toml -j 10`` at b390ce8 (the power
goal in the configuration). B0 was not built.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree
     - 6.3 min, 2.2 GB
     - setup +23.1 ps at SS, hold +9.3 ps at FF; hold buffers 84 on scan inputs only, 1,430 on functional pins, 6
       on both
   * - global route
     - 14.0 min, 3.3 GB (route_11: 58.4 min)
     - 0 overflow, 698,342 um; before repair setup -124.2 ps at SS on 131 endpoints; first hold round 49 endpoints
       (route_11: 4,714); after repair setup +10.3 ps (clk_core), +20.4 ps (clk_noc), hold +10.0 ps at FF; hold
       buffers 95 / 1,464 / 6
   * - detailed route
     - 99.4 min, 32.5 GB (route_11: 83.5 min at 12 threads)
     - violations by pass 21,028 / 2,100 / 1,102 / 25 / 0; 557,734 um (route_11: 544,432); extracted setup
       +3.5 ps at SS, hold +1.2 ps at FF
   * - ECO (release 1.0's)
     - a few minutes
     - ``eco: 0 nets rerouted``, ``0 threshold swaps``

Sign-off (``build/signoff/dev/report.json``)::

   FAIL  routing      4 of 6 items passed
         fail rules/Lef58EolKeepOut/M4: 1 ...: VSS and net9287 at 129.952 35.889 um
         fail rules/Metal_Spacing/M4: 1 ...: VSS and net9287 at 129.952 35.889 um
   FAIL  goals        3 of 4 items passed
         fail power_outside_macros_mw: 17.296 (at most 16.8)
   FAIL  record       13 of 17 items passed
   SIGNOFF FAIL cgra_tile (not signed off): 25 passed; failed: routing, goals, record

Every other group passed, slack, clocks, electrical, power, IR drop, DRC and LVS among them.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route_11 (release 1.0)
     - route_12
   * - power outside the macros
     - 19.78 mW
     - 17.30 mW
   * - clock network
     - 7.80 mW
     - 5.41 mW
   * - sequential
     - 6.83 mW
     - 6.86 mW
   * - combinational
     - 5.14 mW
     - 5.02 mW
   * - total (macros estimated)
     - 89.03 mW
     - 86.56 mW
   * - cell area
     - 13,748 um2
     - 12,331 um2
   * - setup, func at SS
     - +5.8 ps
     - +3.5 ps
   * - hold at FF / TT / SS
     - +1.3 / +7.3 / +10.7 ps
     - +1.2 / +9.3 / +8.3 ps
   * - IR drop
     - 2.27%
     - 2.24%
   * - instances after the global route
     - about 105,000
     - 93,579

The power goal is missed by 0.50 mW. The leakage recovery and the 5 ps hold margin of the ECO (eco_02, not in this
run) were measured on route_11's database at 0.75 mW less power outside the macros, so the next run takes them.
The router reported 0 violations, and sign-off's deck found one end-of-line keep-out and spacing fault on M4 between
net9287 and VSS; it was not traced in this session. Setup at SS is thinner than release 1.0's. The run is
not a release: the record group fails because the figures moved, as expected.

Not checked: B0, check-clock and the other own checks on the final database, the shift mode's own report.

.. image:: route_12.png
