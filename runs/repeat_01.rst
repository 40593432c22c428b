repeat_01: where the build stops repeating after placement
==========================================================

Three builds of one commit from one placed database (``3_place.odb``, md5 47081cc7...) gave three different
results: route_10, route_11 and the release check of release 1.0. The release check's tree stage already reported
21 hold endpoints below zero at FF where route_11 reported 20, with the same worst slack (-2.1 ps). This record
finds the first step that differs between two runs on one machine, moves it, and shows the stages repeating.

Method
------

Probe sessions, not flow runs. A copy of each stage script, kept outside the repository, writes the database after
every step and prints its md5 (``write_db`` gives equal files for equal content: the probe written right after
``read_db`` always matched the file that was read). Every session ran on 4 threads on this machine, from copies of
route_11's databases. The tree stage ran add_slvt.tcl and clock_trunk.tcl of f4be9cd, the flow of route_11.

Tree stage, before the change
-----------------------------

Two runs from route_11's ``3_place.odb``, 7.7 min each:

.. list-table::
   :header-rows: 1

   * - after
     - run 1
     - run 2
   * - ``add_slvt.tcl`` (``4_0_slvt.odb``)
     - a7fb7c02...
     - a7fb7c02...
   * - SRAM clock pins off, trunks, ``clock_tree_synthesis``, taps out, SRAM buffers, ``split_far_leaves``
     - equal at each of the six steps
     - equal
   * - ``detailed_placement``, ``balance_leaves``, ``detailed_placement`` (``4_1_tree.odb``)
     - 49cea824...
     - 49cea824... (route_11's too)
   * - ``repair_timing -setup``
     - 54a8e246...
     - 54a8e246...
   * - ``repair_hold``
     - 22d85fcd...
     - 22d85fcd...
   * - ``detailed_placement``
     - ec8cc1b0...
     - ec8cc1b0...
   * - ``optimize_mirroring`` on one thread
     - bca52241..., ``Mirrored 34533 instances``
     - 68340295..., ``Mirrored 34532 instances``
   * - ``4_cts.odb``
     - ae3ad4bf..., hold at FF -2.1 ps on 21 endpoints
     - 77a151a0..., hold at FF -2.1 ps on 20 endpoints

The logs differ only from the mirroring on::

   < [INFO DPL-0020] Mirrored 34533 instances
   > [INFO DPL-0020] Mirrored 34532 instances
   < [INFO DPL-0022] HPWL after           434840.4 u
   > [INFO DPL-0022] HPWL after           434840.5 u
   < clk_core fast   hold       -2.1       -10.5       21
   > clk_core fast   hold       -2.1       -10.5       20

The two ``4_cts.odb`` differ in the orientation of 7 cells and in nothing else that a dump of every instance's
name, master, location and orientation shows. route_11's ``4_cts.odb``, made on 12 threads, has the same instances,
masters and locations as both, and differs from them in 7 and 8 orientations, so in those fields the thread count
changed nothing before the mirroring.

Cause
-----

``optimize_mirroring`` gives a result that depends on the session's memory, not only on the database, so setting
one thread around it (mirror_01) does not make it repeat. Fresh sessions on run 1's legalized database repeated
every time, though each kind of session gave its own result:

.. list-table::
   :header-rows: 1

   * - session
     - mirrored
     - database
   * - ``read_db``, then mirroring, 4 sessions
     - 34,533 each
     - bb9898cc... each
   * - the stage's Liberty, abstracts and constraints loaded first (``load_back_stage``), 3 sessions on 4 threads
       and 3 on 12
     - 34,532 each
     - e0a94eef... each

The same database mirrored differently after a different load, and the two tree stages differed after equal
databases and equal logs, so the command's order depends on where the session's objects lie in memory, most
likely through a container keyed by object address (the tool's source is not installed here, so this was not read).
Before it mirrors, the tree stage's session adds 4,442 balancing buffers and then 4,780 hold buffers in a threaded
repair, and that is where the two runs' memory can drift apart while their databases stay equal.

Change
------

The mirroring moves from the end of the tree stage to the start of the global route stage, straight after the
database is loaded, where the session has done nothing threaded yet (flow/cgra_tile/clock_trunk.tcl and
flow/cgra_tile/route.tcl). The tree stage's reports now describe the database before mirroring, and the global
route stage's report before repair includes it.

Repeat after the change
-----------------------

Tree stage, ``make cts FLOW_THREADS=4`` twice with ``-o`` on copies of route_11's placed database (6.7 and 6.8
min): ``4_1_tree.odb`` 49cea824... and ``4_cts.odb`` c3db8965... both times, and the logs differ only in the run
time line. The tree stage's figures without the mirroring, against run 1 above:

.. list-table::
   :header-rows: 1

   * - at the tree stage
     - with mirroring (run 1)
     - without
   * - setup clk_core at SS
     - +15.7 ps
     - +12.6 ps
   * - hold clk_core at FF
     - -2.1 ps, 21 endpoints
     - -1.9 ps, 8 endpoints
   * - hold clk_noc at FF
     - +0.5 ps
     - +1.5 ps

Global route stage, the probe copy of the changed route.tcl twice from that ``4_cts.odb`` on 4 threads:

.. list-table::
   :header-rows: 1

   * - after
     - run 1
     - run 2
   * - load, then ``optimize_mirroring`` (``Mirrored 34532 instances`` in both)
     - c3db8965..., 0ef7f6fa...
     - the same
   * - ``pin_access``, ``global_route``
     - aa701577..., 06fe3138...
     - the same
   * - ``repair_design``, its legalization and incremental route
     - 3f19fdce..., 8d7bb4c7...
     - the same
   * - ``repair_timing -setup``
     - 36b08c03...
     - 24884ef3...
   * - each later step, 15 of them (hold rounds, slew and setup repair, their reroutes)
     - differs from run 2
     - differs from run 1
   * - ``5_1_grt.odb``
     - 3e62d7ab..., 98,179,889 bytes
     - f8a79840..., 98,179,841 bytes

The two logs are equal line for line but for the run times (62.6 and 77.8 min), and so are the slack reports. A
dump of each database with no object ids in it (every instance's master, location, orientation and status, every
net's pins, every route guide, every preferred access point's position, 1,432,026 lines at the end) is equal at
the setup repair, after the first hold repair and its reroute, after the third hold round's reroute and at the end. What
differs from the setup repair on are the ids of the preferred access points of 14 cells that the repair swapped
to SLVT (5 AND2x2, 7 NAND2x1 and 2 OAI21x1), for example::

   < A _080647_/A {13749 {27 81}}
   > A _080647_/A {13754 {27 81}}

The access points of a swapped cell are made again in the session, and they came out in another order. At the
end the files also differ by 48 bytes in size, which the dump does not place. The global route stage therefore
repeats in its design and its figures but not bit for bit. Whether the detailed route, which picks its pin
access from these points, repeats on such a database was not run.

Both runs' figures after repair (``5_1_grt_slack.rpt``): setup +10.2 ps (clk_core) and +47.0 ps (clk_noc) at SS, hold
+10.0 ps at FF, 105,826 instances. Before repair both had -193.9 ps of setup on 187 endpoints, as the release check
did. The hold rounds reached +0.8, +3.8 and +9.1 ps, then +10.0 ps after the last slew repair.

Thread count
------------

The release build pins 12 threads. The finding does not rest on the count: the mirroring differed with one thread
set around it, and a fresh session gave the same database on 4 and 12 threads. Everything before the mirroring in
the tree stage gave the same instances and locations at 4 (these runs) and 12 (route_11). Whether the global route
stage repeats at 12 threads was not run here, and a repeat on 4 threads does not prove it: a 12-thread pair of
``make route-global`` from one ``4_cts.odb`` is still to be made.

Not checked
-----------

- The detailed route and the later stages were not run twice.
- The byte order of the global route stage is open. Two more sessions of that stage up to its first setup repair,
  run with one thread set around ``repair_timing -setup``, did not make it repeat: their databases after the
  repair differed from each other and from runs 1 and 2 (04cb9c9f... and 65b8cfb8...). One of them already
  differed after ``repair_design`` (11e22d13... against 3f19fdce... in the three others), with an equal log and
  an equal dump, in a file 26 million bytes apart in content and shorter. The dump therefore does not cover every
  part of the database, and equal dumps show equal design content only in the fields listed above.
- The placement stage (flow/cgra_tile/place.tcl) mirrors in the same session as ``repair_design`` and
  ``improve_placement``, with the same hazard. ``3_place.odb`` has repeated bit for bit in every run so far, and its
  setting of one thread is no protection. It was left as it is, since a move would change the placed database.
- The probe sessions write a database after each step, which the flow does not do. The tree stage's repeat was
  shown by make itself.
