route_18: the clock detour split of efe7e5d, stopped after the detailed route
==============================================================================

``make signoff FLOW_THREADS=12`` of efe7e5d in a clean clone under /var/cache with ``build`` a link to an empty
folder, started 2026-12-26 at 02:49:21. efe7e5d adds to release 1.3's flow a split after the first global route of
every clock net whose guides run more than 20 um beyond the rectilinear spanning tree of its pins while a macro lies
in its pins' box (``flow/cgra_tile/clock_detour.tcl`` at that commit, now ``scripts/clock_detour.tcl``): the loads
across the macro from the driver go to a copy of the chain of buffers above them, fed from the first net that has a
pin on their side (or the trunk node's net). It also makes the ECO's clock-slew step copy the slow pins' driver
instead of inserting a BUFx6f behind it. The run was stopped at 05:27, when the ECO's route had just begun, because
the routed database had already shown the split to make clock skew and setup worse (below). From 03:35 to 04:30 the
first part of route_19 (a51fc45, place and global route only) and later a CI rehearsal ran beside it, so its stage
times are longer than route_17's.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis to the tree
     - 03:05 (tree 8.8 min, 2.3 GB)
     - ``3_place.odb`` and ``4_cts.odb`` equal to route_17's byte for byte
   * - global route with the split
     - 03:24, 18.8 min, 3.6 GB
     - round 1 split 7 nets, round 2 five more, 34 copies in all (up to eight on one chain, column 3's register tree
       from the trunk node), none left over 20 um; after repair setup +10.0 ps at SS, hold +10.0 ps at FF
   * - detailed route
     - 05:19, 116.5 min, 33.5 GB
     - violations by pass 21,158 / 2,073 / 1,134 / 25 / 4 / 4 / 0
   * - ECO repair
     - 05:27
     - no register clock pin over 50 ps at TT, so no clock copy; 4 hold cells, 10 nets taken up
   * - ECO route and later stages
     - not run
     - stopped

Measured on the routed database (``5_route.odb`` with ``5_route.spef``), against route_17's at the same stage:

- ``scripts/check_clock_routes.py`` on a DEF written from it: PASS, no clock net over 20 um beyond its spanning
  tree (route_17's routed database: FAIL, 9 nets, worst 55.7 um). So the split removes the detours.
- check-clock: clk_core skew 96.9 ps and insertion 448.7 ps at SS (61.7 / 279.0 ps at FF), sinks from 351.8 to
  448.7 ps. The registers behind four chain copies arrive early: 42 from 351.8 to 366.0 ps (copy of
  ``clock_balance_clk_core_22`` at the top of the chain for ``clknet_leaf_23_clk_core_tap_column2_net``), 64 from
  360.0 to 392.1 ps (the chain from the trunk node for column 3's register tree), 19 from 364.8 to 376.0 ps and 199
  from 371.8 to 392.2 ps. Each copy drives only the loads moved to it, far fewer than the cell that it copies, so
  it is faster. The 13,280 registers behind no copy span 393.8 to 448.7 ps (54.9 ps); route_17's final database
  without its 24 late sinks spans 392.3 to 445.2 ps (52.9 ps).
- The flow's slack table: setup -27.3 ps at SS on 12 clk_core endpoints (worst from column 2's bottom PE to column 1's
  ``tail_valid``, captured behind the column 1 chain copy), against -3.1 ps on one endpoint in route_17 at this stage,
  which its ECO and leakage recovery took to +10.3 ps. The ECO here repairs hold and swaps thresholds only.
- Power, ``report_power`` at SS on the SPEF with scan off: clock group 5.473 -> 5.521 mW, whole block +0.05 mW.

So the split mends the detours but not the skew it was for, and it costs setup. 72abc09 takes it and the ECO's
copy out of the build. The copies would need sizes of their own, or balancing after them, for their registers to
arrive with the rest; and even then the registers behind no copy span 54.9 ps and reach 448.7 ps, above release
1.1's 48.1 and 428.1 ps. runs/skew_03.rst gives the trials before this run and what sets the insertion delay.
