cts_05: clock trunks with column trees
=======================================

cts_03 and cts_04 kept the stock tree builder for the top of both clock trees, and 145 ps went by before its tree
even started. cts_05 builds the plan's structure instead (architecture plan, Clocks and power). We wrote it as
``flow/cgra_tile/clock_trunk.tcl``, with its settings in ``flow/cgra_tile/setup_trunk.tcl``. It takes
``CTS_INPUT`` and writes ``4_1_tree.odb``, ``4_cts.odb`` and the same reports as ``clock.tcl``, plus
``4_1_tree_unbalanced.rpt`` from before the leaf balancing. The cts rule in ``mk/flow_back.mk`` still calls
``clock.tcl``.

The script works as follows:

* The SRAM clock pins come off ``clk_core`` as in ``clock.tcl``.
* Each clock gets a root buffer beside its pin and a node at the middle of the span of its taps.
* ``clk_core`` has one tap per column, placed at the centre of the column's clock sinks (registers and gates)
  as read from the database. Sinks outside the columns join the tap nearest to them along the strip.
* ``clk_noc`` has one tap at each end. Its sinks are split at the middle of the die.
* The sinks move to the tap nets. The trunk nets get a rule of their own (``clock_trunk``, created by
  ``create_ndr`` at double width and spacing, 64 nm and 64 nm on M6).
* ``clock_tree_synthesis -clk_nets`` then builds trees on the 6 tap nets and on every one of the 450 nets
  behind a clock gate, with the same buffers and clustering as ``clock.tcl``.
* The SRAM pins go back on buffers of their own, and the leaves are balanced by ``balance_leaves`` of
  ``clock_balance.tcl``.
* Repair follows as in ``clock.tcl``.

Clock wires are estimated on M5, as in every stage (``set_wire_rc -clock -layer M5``). We checked that choice
against the routed DEF of route_02. Its 18.6 mm of clock wire lies 36% on M4, 24% on M5, 17% on M6, 13% on M3 and
9% on M2. Weighted by length, that is 22.9 ohm/um and 0.177 fF/um, against 19.3 ohm/um and 0.172 fF/um for M5.
``scripts/check_clock.tcl`` uses M5 too. The estimate treats the trunk like any other M5 wire, although on M6 at
double width it would have about a third of that resistance. Nothing makes the router put the trunk on M6,
because the clock layers stay M4 to M7.

Runs
----

All three runs started from ``4_0_slvt.odb`` of place_05 (the input of cts_04) on 4 threads, with
``FLOW_SDC=constraints/cgra_tile.func.sdc``. Runs 1 and 2 were stopped once the slack report at the tree was
written. Run 3 went through the whole stage (16.5 minutes, 2.0 GB peak). Each tree was judged on its
``4_1_tree.odb`` by ``scripts/check_clock.tcl`` with placement parasitics, the same point as cts_04. We ran the
script on cts_04's own ``4_1_tree.odb`` to get its figures.

**Run 1.** The trunk of run 1 had a node at 210 um, two branch nodes at 129 and 287 um, and a tap at each column's
centre, all BUFx12. Leaves were balanced with cts_04's settings (97th percentile, 6 ps). The clock path of a late
register starts like this (SS, late arrivals, ps):

::

   clk_core (in)                          4.6
   clk_core_trunk_root/Y      BUFx12     37.6
   wire7161/Y                 BUFx12f    81.6
   clk_core_trunk_1/Y         BUFx12    136.5
   clk_core_trunk_3/Y         BUFx12    185.9
   clk_core_tap_column2/Y     BUFx12    220.2
   clkbuf_0_clk_core_tap_column2_net/Y  253.5

``wire7161`` is the repeater that ``-repair_clock_nets`` puts on the 210 um root net. The tap and the builder's
root buffer sit side by side, and each costs a stage. Before balancing, ``clk_core`` arrived between 322 and 490
ps (``4_1_tree_unbalanced.rpt``). After it, the leaf means ran from 454 to 487 ps. A leaf more than 6 ps under the
target (460 ps) gets a BUFx2 of about 24 ps a step (``clock_balance_clk_core_1368`` took 24.2 ps), so it can end
up to 18 ps above the target. The latest leaves (``u_scheduler.stage_clk``, 481 to 487 ps, under a three-level gated
tree) lie above the 97th percentile and are left alone. Skew came out at 35.4 ps.

**Run 2.** Run 2 made two changes:

* The branch nodes were dropped, and the taps were placed at the two branch points. The tree step put them back
  at their columns (column 0's was placed at 129.1 um and stood at 93.6 um after the tree). The legalizer moves
  a cell by 27 um at most here, so the move came from the tree step. The four taps therefore hang straight off
  the middle node, on wires of 42 and 116 um. Their inputs arrived within 6 ps of each other (139.0 to 144.9
  ps). The root and the node also became BUFx16f. With one stage fewer, the latest register before balancing
  moved from 490 to 447 ps.
* The balancing target became the latest leaf (quantile 1.0), with a tolerance of one step (24 ps). A leaf then
  ends within a step below the latest one and does not pass it.

``clk_core`` met the skew. In ``clk_noc``, with two taps and no node between them, the west tap hung off the root
and its input switched 47 ps after the port, against 142 ps for the east tap. Balancing took all 8 rounds (532
buffers) and left the stream registers 31.1 ps from their mean at SS, a miss.

**Run 3.** Both clocks now have one node at the middle, and the taps sit at their groups' centres, where the tree
step leaves them anyway. The root and the node became BUFx24 for the 44 fF the node drives. That was a mistake.
The BUFx24 was slower than run 2's BUFx16f at these loads (root 32.0 against 28.3 ps, node 52.2 against 49.8 ps),
and the latest unbalanced register rose from 446.7 to 451.1 ps. We didn't rerun with BUFx16f, so the committed
setting is the one of run 3.

Results at the tree
-------------------

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core skew / insertion, SS (ps)
     - clk_core skew / insertion, FF (ps)
     - clk_noc stream registers about their mean, SS / FF (ps)
     - clock buffers clk_core / clk_noc
     - of them for balancing
   * - cts_04 (stock builder)
     - 31.2 / 545.0
     - 23.5 / 324.4
     - -7.5 to +13.2 / -10.9 to +20.1
     - 5,673 / 273
     - 3,632
   * - run 1
     - 35.4 / 458.5
     - 31.7 / 282.7
     - -8.6 to +10.1 / -4.2 to +11.7
     - 4,951 / 294
     - 3,013
   * - run 2
     - 27.8 / 417.9
     - 25.3 / 259.0
     - -24.4 to +31.1 / -23.4 to +29.8
     - 5,278 / 643
     - 3,692
   * - run 3 (committed)
     - 28.0 / 422.4
     - 25.3 / 264.1
     - -7.6 to +18.3 / -5.6 to +16.0
     - 5,275 / 228
     - 3,273

The buffer counts are ``check_clock``'s (trunk, builder and balancing buffers, dummy loads left out). The tree
depth fell from 16 to 14 levels for ``clk_core``. In run 3 the latest ``clk_core`` sink is an SRAM clock pin
(macro pins 401.2 to 422.4 ps). The SRAM pins lie between -8.2 and +16.9 ps of their bank controllers' registers
at SS in the final tree report, against -8.5 to +10.9 ps in cts_04. In run 3's ``4_cts.odb`` the rule
``clock_trunk`` is on the two port nets, the root and node nets, and the three nets split off them by the
builder's repeaters.

Slack at the tree, before repair (``4_cts_slack_before_repair.rpt``), cts_04 and then run 3:

::

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      -0.9        -0.9        1
   clk_core slow   hold      -54.6    -23691.7     1989
   clk_core fast   setup     362.9         0.0        0
   clk_core fast   hold      -64.5    -49930.4     4219
   clk_noc  slow   setup     -48.0       -48.0        1
   clk_noc  slow   hold      -57.4     -4525.4      176
   clk_noc  fast   setup     186.2         0.0        0
   clk_noc  fast   hold      -40.9     -4565.7      297

   clock    corner check    WNS_ps      TNS_ps  failing
   clk_core slow   setup      31.7         0.0        0
   clk_core slow   hold      -35.9     -3791.8      560
   clk_core fast   setup     366.3         0.0        0
   clk_core fast   hold      -38.1    -23801.1     2416
   clk_noc  slow   setup      12.2         0.0        0
   clk_noc  slow   hold      -40.4     -2307.7       67
   clk_noc  fast   setup     189.7         0.0        0
   clk_noc  fast   hold      -30.4     -1826.0       78

After repair, run 3's ``4_cts_slack.rpt`` meets everything with placement parasitics. Setup is +32.4 ps for
``clk_core`` and +16.9 ps for ``clk_noc``, and hold at FF is +0.7 and +1.8 ps, against +15.3 ps setup and -4.1 ps
hold (270 endpoints) for cts_04. Hold repair added 4,628 buffers (cts_04 added 4,649). The stage ended with 97,178
instances (cts_04 had 97,623) and no SLVT cell.

What limits insertion
---------------------

The latest registers of run 3 (``u_scheduler.g_stage[3].out_bits``, 451 ps at SS with the late derate) get their
clock through the trunk and tap, the builder's root buffer and two more levels, the gate ``u_scheduler.u_stage_gate``
(ICGx1), and a three-level tree under it. The last level of that tree drives 13 registers over 19.4 fF, with 18.4 ps
of wire to the last one. A neighbour behind ``u_scheduler.u_grant_gate`` shows the stages on late arrivals. It is
at 181 ps at the tap output, 214 after the builder's root buffer, 307 at the leaf, 339 after the gate and 443 at
the register. That is 11 stages of 30 to 50 ps each at SS, and ``check_clock``'s figure is 72 ps over the 350 ps
target. Three stages could go:

* the tap and the builder's root buffer, which stand back to back (about 45 and 34 ps), because the builder adds
  a root buffer on every listed net and moves the tap beside it;
* the repeater on the root net (42 ps);
* one or two levels under each ICGx1. A larger gate that drives its registers directly would save them, but it
  changes the gate cells and needs the sign-off clock slew limit checked (cts_03's tree 3 sized the gates on the
  stock tree).

None of these was run.

Not checked
-----------

Nothing here was routed, and the figures are at placement parasitics. The trunk's layer, its rule and the 28.0 ps
of skew have not been seen after extraction. On route_02 the skew doubled from the tree to the extracted route
(31.2 to 61.5 ps). Sign-off was not run on this tree. Runs 1 and 2 have no figures after repair, and BUFx16f was
not tried with run 3's form. The plan's 350 ps insertion is still missed, so it stays in signoff/pending.
