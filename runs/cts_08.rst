cts_08: clock leaves moved to the centre of their registers (probe)
===================================================================

A probe, not a flow run. Its change has been in the flow since ce6fa1b, and route_10 (runs/route_10.rst) is the
first ``make signoff`` with it. route_08's sign-off left 14 clock pins over 60 ps at TT,
the worst (68.0 ps) on ``u_noc_tx.g_entry[6].word[14]``. That register hangs on the leaf
``clkbuf_3_3__f_u_noc_tx.g_entry[6].entry_clk`` (BUFx12, 8 registers and a dummy load). In route_08's tree-stage,
global-route and final databases alike, the leaf stands at (293.8, 10.5) um and its registers at x = 272.7 to
279.6 um: the register is 27.8 um from its leaf, less than the 40 um bound at which clock_split.tcl copies a leaf
for far registers. The tree builder leaves the leaf at its branch point, and the leaf's wire to the registers runs
on the low layers (18.7 ps of wire delay on that pin in route_08).

Change
------

In ``split_far_leaves`` (flow/cgra_tile/clock_split.tcl), a leaf that keeps registers within the bound and stands
more than ``clock_centre_bound`` (10 um, flow/cgra_tile/setup_back.tcl) from their centre moves there, with its
dummy loads, before the detailed placement and the leaf balancing. The distance moves onto the leaf's input net,
which carries one buffer input, and the balance buffers, placed at the leaf, then stand at the registers too.

Session
-------

The tree stage (clock_trunk.tcl, 3 threads) on route_08's ``4_0_slvt.odb`` in a probe clone at b86af63 with the
change, 2026-12-23 from 09:24, 7.3 minutes, 2.1 GB. The log: ``clock split: 8 leaf copies added, 1 leaves moved,
119 leaves centred``; the moves were 16 um (median) to 36 um. Leaf balancing then added 4,407 buffers on clk_core
(route_08: 4,704).

Figures on the tree-stage database (placement parasitics, clock wires at M5's RC):

.. list-table::
   :header-rows: 1

   * - figure
     - route_08 (4_cts.odb)
     - cts_08
   * - check-clock skew, clk_core at SS
     - 37.6 ps
     - 32.4 ps
   * - check-clock insertion, clk_core at SS
     - 452.1 ps
     - 444.2 ps
   * - clk_core buffers (check-clock)
     - 6,844
     - 6,547
   * - register clock pins over 20 um from their leaf
     - 545 of 14,643
     - 118
   * - over 30 um
     - 94
     - 19
   * - farthest register from its leaf
     - 40.8 um
     - 47.6 um
   * - clock pins over 60 ps at SS on a global route without repair
     - 6 (worst 70.6 ps)
     - 6 (worst 67.9 ps)
   * - slack after the tree-stage repair, clk_core SS setup / FF hold
     - +16.4 / -4.7 ps
     - +16.0 / -2.1 ps

The distance figures come from a probe script that measures, for each clock net, the Manhattan distance from its
driver to each register; the global-route figure from a session that ran ``global_route`` and
``estimate_parasitics -global_routing`` on each database and read ``slew_max`` on every CLK pin.

Reading
-------

Registers far from their leaf fell to a fifth, and skew and insertion at the tree improved by 5.2 and 7.9 ps. The
farthest register rose to 47.6 um, since a leaf that moved to the centre of its near registers can stand farther
from one of them than before: the move should keep every register within the bound. The global-route estimate
does not show the signed-off pins: route_08's worst signed-off pin is not among its 15 worst, so it cannot judge
the change. Neither can the placement estimate: on route_08's tree-stage database, with the clock wires given the
RC of M1, M3 or M5 (``set_wire_rc -clock -layer``, then ``estimate_parasitics -placement``), no u_noc_tx entry
register is among the 20 worst clock pins at SS, and the worst pin's leaf net reads 6.33 fF of wire each time.
Only a detailed route and extraction can; none was run, since route_09 held the machine's memory. The change is not
in the flow and is not counted as an attempt on the clock rows of signoff/pending. The diff, against b86af63:

Routed (second session)
-----------------------

The change, with one guard added (a leaf moves only if every register it keeps stays within the 40 um bound),
ran ``make route FLOW_THREADS=12`` in the probe clone on route_09's placed database (make found placement current
by its stamps), from 12:40 on 2026-12-23, beside CI. The tree centred 118 leaves. Global route: setup +10.2 ps
(clk_core) and +48.0 ps (clk_noc) at SS, hold +10.0 ps at FF, after hold rounds of 3,033, 871, 28 and 2 buffers.
Detailed route: 21,147 / 1,931 / 1,082 / 5 / 1 / 1 / 0 violations, 67.7 minutes, 33.9 GB. On the flow's extracted
route (``5_route.spef``; route_09's in brackets): setup +11.9 ps (-5.1) on clk_core and +67.8 ps (+29.0) on clk_noc
at SS, hold -0.5 ps on one endpoint (+0.8) at FF.

Clock-pin slew at TT, by a probe session with only the TT Liberty loaded and the route's SPEF: on route_09's
routed database it reads 14 pins over 60 ps, worst 68.032 ps at ``u_noc_tx.g_entry[6].word[14]``, the same pins
and figure as signoff; on this probe's routed database it reads **0 pins over 60 ps**, worst 59.2 ps on
``g_col[2].u_column.u_pe_top.g_buffer[1].u_head_gate/CLK``. No ECO stage, final database or ``signoff run`` was
made on it, and skew and insertion after routing were not measured. The change went into the flow at ce6fa1b as it
stands here; its diff against b86af63:

.. code-block:: diff

   diff --git a/flow/cgra_tile/clock_split.tcl b/flow/cgra_tile/clock_split.tcl
   index 8b19f6c..96811e2 100644
   --- a/flow/cgra_tile/clock_split.tcl
   +++ b/flow/cgra_tile/clock_split.tcl
   @@ -28,11 +28,12 @@ proc sink_groups {sinks bound} {
    # dummy load costs a buffer and wire for nothing (cts_06). The drivers of the nets that now reach the
    # far groups are sized up to the last and largest of the tree's buffers, because the long wire moves
    # onto those nets.
   -proc split_far_leaves {bound buffers} {
   +proc split_far_leaves {bound buffers {centre_bound 0}} {
      set block [ord::get_db_block]
      set micron [$block getDbUnitsPerMicron]
      set added 0
      set moved 0
   +  set centred 0
      set feeds {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
   @@ -81,6 +82,33 @@ proc split_far_leaves {bound buffers} {
            incr near
          }
        }
   +    # the leaf moves to the centre of the registers that it keeps
   +    # A leaf that the H-tree leaves at its branch point drives its registers over a long wire on the low
   +    # layers: on route_08 a BUFx12 stood 28 um from u_noc_tx entry registers, and its wire took the slew
   +    # from 33.7 to 68.7 ps at TT. The move puts that distance on the leaf's input net, which carries a
   +    # single buffer input.
   +    if {$near && $centre_bound > 0} {
   +      set kept [lmap sink $sinks {expr {abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y) > $bound ? [continue] : $sink}}]
   +      set xs [lmap sink $kept {lindex $sink 1}]
   +      set ys [lmap sink $kept {lindex $sink 2}]
   +      set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
   +      set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
   +      set distance [expr {abs($center_x - $leaf_x) + abs($center_y - $leaf_y)}]
   +      # the move must keep every register within the bound
   +      set reach 0.0
   +      foreach sink $kept {
   +        set reach [expr {max($reach, abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y))}]
   +      }
   +      if {$distance > $centre_bound && $reach <= $bound} {
   +        foreach inst [concat [list $leaf] $dummies] {
   +          $inst setLocation [expr {round($center_x * $micron)}] [expr {round($center_y * $micron)}]
   +          $inst setPlacementStatus PLACED
   +        }
   +        puts [format "clock split: %s moves %.0f um to the centre of its %d registers of %s" [$leaf getName] \
   +          $distance [llength $kept] [$net getName]]
   +        incr centred
   +      }
   +    }
        set far {}
        foreach group [sink_groups $far_sinks $bound] {
          set xs [lmap sink $group {lindex $sink 1}]
   @@ -143,6 +171,6 @@ proc split_far_leaves {bound buffers} {
        puts "clock split: [$inst getName] on $name sized from $old to $driver_cell"
        incr sized
      }
   -  puts "clock split: $added leaf copies added, $moved leaves moved, $sized feeding drivers sized up"
   +  puts "clock split: $added leaf copies added, $moved leaves moved, $centred leaves centred, $sized feeding drivers sized up"
      return $added
    }
   diff --git a/flow/cgra_tile/clock_trunk.tcl b/flow/cgra_tile/clock_trunk.tcl
   index abcd66b..720e467 100644
   --- a/flow/cgra_tile/clock_trunk.tcl
   +++ b/flow/cgra_tile/clock_trunk.tcl
   @@ -259,7 +259,7 @@ if {[info exists ::env(TREE_REUSE)] && $::env(TREE_REUSE)} {
      }

      # copies of leaves with far registers
   -  split_far_leaves $clock_cluster_diameter $clock_buffers
   +  split_far_leaves $clock_cluster_diameter $clock_buffers $clock_centre_bound
      global_connect
      detailed_placement

   diff --git a/flow/cgra_tile/setup_back.tcl b/flow/cgra_tile/setup_back.tcl
   index 8483393..3fced63 100644
   --- a/flow/cgra_tile/setup_back.tcl
   +++ b/flow/cgra_tile/setup_back.tcl
   @@ -12,6 +12,8 @@ set clock_root_buffer BUFx12_ASAP7_75t_L
    set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set clock_cluster_size 20
    set clock_cluster_diameter 40
   +# a leaf farther than this from the centre of its registers moves there (clock_split.tcl)
   +set clock_centre_bound 10
    # The trunk nets get double spacing (setup_trunk.tcl); the tree builder gives its root nets its own rule.
    set clock_ndr root_only
    # Leaves whose registers arrive early get buffers until they lie within the tolerance of the 97th
