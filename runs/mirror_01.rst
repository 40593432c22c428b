mirror_01: where the tree stage stops repeating
===============================================

A probe, not a flow run. route_06 found that the tree stage's final database differed between runs on the same
input at 12 threads, with logs equal up to ``optimize_mirroring``. route_07 and route_08 (same inputs) gave the same
balanced tree (``4_1_tree.odb``, md5 ac2ecd2d...) and different final databases again: ``optimize_mirroring``
mirrored 34,731 cells in one and 34,729 in the other.

Sessions
--------

The rest of the tree stage (flow/cgra_tile/clock_trunk.tcl with ``TREE_REUSE=1``, constraints, setup repair, hold
repair, legalization, mirroring) ran twice on 12 threads from route_08's ``4_1_tree.odb``, writing a database after
each step. md5 of each:

.. list-table::
   :header-rows: 1

   * - after
     - run 1
     - run 2
   * - setup repair
     - eebae7bb...
     - eebae7bb...
   * - hold repair
     - e8187bdf...
     - e8187bdf...
   * - ``detailed_placement``
     - 9b6c36b8...
     - 9b6c36b8...
   * - ``optimize_mirroring``
     - a3704ff5... (34,730 mirrored)
     - 3ce55e9c... (34,728 mirrored)

``optimize_mirroring`` alone on one thread, three sessions on run 1's legalized database: 34,727 mirrored each time,
the same database (420109b6...) each time, 1.3 s each.

Decision
--------

The flow runs ``optimize_mirroring`` on one thread, in the tree stage and in placement, and sets the flow's thread
count again after it. Placement had repeated bit for bit in every run so far, but it calls the same command. The
first full run with this change is still to show that the tree stage and what follows repeat.
