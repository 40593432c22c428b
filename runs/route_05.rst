route_05: the flow of 7b2a7bc from a clean clone on a new machine, to global route
===================================================================================

The machine of route_04 was shut down and its build folder lost. route_05 runs ``make route-global
FLOW_THREADS=12`` at 7b2a7bc in a clean clone with an empty build folder on the replacement machine (15 cores,
48 GB), alone on it. The stages up to global route have the same inputs as in route_04 (flow of 1529160). It took
25 minutes (14:11 to 14:36): tree stage 6.3 minutes and global route with repair 13.5 minutes, against 20.1 and
48.0 minutes in route_04, which ran at low priority beside another router.

Synthesis gave the same 77,135 cells and 15,571.44 um2 as route_04. From placement on, the figures differ from
route_04's at the same thread count, so the flow did not repeat exactly across the two machines; the cause was not
looked for. Global route: no overflow (22.33% of the resources). The flow's slack table after repair::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup       6.1         0.0        0
   clk_core slow   hold       -1.6        -1.6        1
   clk_core fast   hold      -18.5       -30.3        7
   clk_noc  slow   setup      19.7         0.0        0
   clk_noc  fast   hold        2.6         0.0        0

.. list-table::
   :header-rows: 1

   * - at global route
     - route_04
     - route_05
   * - clk_core setup at SS (ps)
     - +11.2
     - +6.1
   * - clk_noc setup at SS (ps)
     - +42.7
     - +19.7
   * - hold at FF (ps)
     - -6.1 (4 endpoints)
     - -18.5 (7 endpoints)
   * - instances
     - 103,107
     - 103,079

Hold at FF is left to the ECO stage on extracted parasitics. Our clock script has not run on this database.

Detailed route
--------------

``make signoff FLOW_THREADS=12`` then ran in the same build folder at 3fb1d9a (the same stage inputs). It found
every stage up to global route current by its stamps, drew the placement picture (its first try had stopped because
``xvfb-run`` was missing on the new machine), and started the detailed route at 15:18. The router's own lines::

   pin access    elapsed 00:02:56
   pass 0        Number of violations = 20715   cpu 03:32:04, elapsed 00:18:32, peak 32217 MB
   pass 1        Number of violations = 2063    cpu 05:34:04, elapsed 00:29:03, peak 35227 MB
   pass 2        Number of violations = 1364    cpu 02:59:08, elapsed 00:15:52
   pass 3        Number of violations = 182     cpu 01:31:44, elapsed 00:08:18
   pass 4        Number of violations = 131     cpu 00:09:42, elapsed 00:01:40
   pass 5        Number of violations = 100     cpu 00:06:38, elapsed 00:01:25
   pass 6        Number of violations = 99
   pass 7        Number of violations = 99
   (still routing at 17:15, 117 minutes in; the session ends before the route finishes or later stages run)

route_04 had taken about 8 minutes for pin access and 62.8 minutes for pass 0 (20,510 violations) on the earlier
machine, also on 12 threads. Markers after pass 1 by type and layer, counted from the router's report of that pass
(``5_route_drc.rpt-1.rpt``)::

   358 Metal Spacing M3       355 EOL keep-out M2     333 Recheck M2     227 Recheck M3
   105 Rect Only M5            77 Short M3             72 EOL keep-out M4  68 EOL keep-out M3
    64 EOL spacing M2          55 Metal Spacing M4     50 Metal Spacing M2 40 cut spacing V3
    (the rest under 40 each)

They were not yet placed against cells and straps.

Router restart probe
--------------------

``scripts/drt_resume_probe.sh`` builds the flow scripts' own gcd example on ASAP7 to global route and routes it
three ways on 2 threads, each in its own OpenROAD session (router's own violation counts by pass)::

   probe: full 38 s, violations by pass: 63 9 8 0
   probe: part 26 s, violations by pass: 63 9          (-droute_end_iter 1, then write_db)
   probe: resume 25 s, violations by pass: 13 13 13 0  (new session on part's database)

The resumed route kept the saved wires, redid pin access, started its pass schedule again and ended at zero
violations (763 um of wire and 3,008 vias, against 758 um and 2,982 from the full route). So the router can continue
from a database saved after a pass. The probe failed once on its first version (a deprecated layer option, DRT-0509)
and stopped with that error. It was not tried on cgra_tile, where pin access alone takes about 8 minutes.
