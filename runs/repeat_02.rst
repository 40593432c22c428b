repeat_02: the tree and global route stages twice at 12 threads
=================================================================

repeat_01 showed the tree stage repeating on 4 threads once the mirroring had moved into the global route's
session, and the global route stage repeating in content but not in bytes, also on 4 threads. The release build
pins 12 threads, so this run repeats both stages at 12 threads beside route_13, the release 1.1 build.

Method
------

Both repeats ran by make from clones of dc8842d, route_13's commit, with ``FLOW_THREADS=12``, under ``nice`` beside
route_13 on the same machine. Each build folder was a copy of route_13's (``cp -a``, stamps included), taken
before the stage under test had written anything, so make ran that stage alone:

- tree: route_13's folder after placement, ``make cts``; 14.8 min (route_13's own: 8.6 min).
- global route: route_13's folder after the tree stage, ``make route-global``; 26.5 min (route_13's own: 18.8 min,
  the repeat shared the cores with route_13's global and detailed route).

The databases were compared by md5, and the global route's also by a dump without object ids (every instance's
name, master, location, orientation and status, every net's pins and guides, and each pin's preferred access
points by position; 1,309,719 lines) and by a second dump that lists the access points with their ids.

Results
-------

.. list-table::
   :header-rows: 1

   * - output
     - route_13
     - repeat
   * - ``3_place.odb`` (route_13 against route_11 and route_12)
     - 47081cc7...
     - 47081cc7... in route_11 and route_12
   * - ``4_1_tree.odb``
     - 25194e75...
     - 25194e75... (route_12's too, made on 10 threads)
   * - ``4_cts.odb``
     - 27c3b840...
     - 27c3b840...
   * - tree stage log and reports
     - setup +21.8 ps at SS, hold +10.0 ps at FF
     - equal but for the run-time lines
   * - ``5_1_grt.odb``
     - a6540dd7..., 89,759,491 bytes
     - 1ccb96e1..., 89,759,515 bytes
   * - global route log and reports
     - setup +10.3 ps (clk_core) and +20.4 ps (clk_noc) at SS, hold +10.0 ps at FF; hold buffers 95 / 1,464 / 6
     - equal line for line but for the run times (``5_1_grt_route.rpt``, ``5_1_grt_run.rpt``)
   * - dump without ids
     - 1,309,719 lines
     - equal
   * - dump with access-point ids
     - 385,644 lines
     - 86 lines differ, on 25 cells: 18 swapped to SLVT by the repair (AO21x1, BUFx6f, NAND2x1, OAI21x1, XOR2x2)
       and 7 NOR3x2

The tree stage therefore repeats bit for bit at 12 threads, and 4_1_tree.odb came out the same at 10 threads too.
The global route stage gives the same design, guides, access-point positions, log and slack at 12 threads, and its
files differ only in the ids that the session gives to the access points of cells it resized, as on 4 threads in
repeat_01.

Not checked
-----------

- The detailed route was not run twice. Two runs of it need about 66 GB together, more than the machine's 47 GB,
  and one after another they did not fit the session beside route_13. Whether it repeats from databases that
  differ only in access-point ids is open.
- The ECO, leakage and finish stages were not run twice.
