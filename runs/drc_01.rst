drc_01: route_12's M4 fault beside a VSS via stack
==================================================

A probe, not a flow run. route_12's detailed route ended with 0 violations, and sign-off's routing check found one
fault on M4::

   Metal Spacing/M4: VSS and net9287 at 129.952 35.889 um
   Lef58EolKeepOut/M4: VSS and net9287 at 129.952 35.889 um

Every session below read a copy of route_12's ``5_route.odb`` (the same wires as ``6_final.odb``) in a build folder
outside the repository, on 4 threads, on 2026-12-24 while the next build ran beside it. ``drt::check_drc`` was run
in boxes of at most 40 x 24 um only.

The two shapes
--------------

The VSS stripe on M5 (x 129.840 to 129.960) lands on the M2 rail at y 35.910 through a stack of VIA45_1_2_58_58,
VIA34_1_2_58_52 and VIA23_1_3_36_36. The stack's M4 pad is the VIA45 enclosure, 129.848 to 129.952 by 35.898 to
35.922 um. net9287 (wire9288/Y to wire9287/A) jogs from the M4 track at y 35.820 through M3 and M2 to the track at
y 35.868. Its wire on that track starts at the VIA34 at x 130.041, and the router added two patches west of the via
(the DEF's ``RECT ( -53 -12 -20 12 )`` and ``RECT ( -90 -12 -53 12 )``), so the wire ends at x 129.951.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - widths (both shapes, M4 is horizontal)
     - 0.024 um
   * - gap (35.880 to 35.898)
     - 0.018 um
   * - parallel run (129.951 to 129.952)
     - 0.001 um
   * - M4 ``SPACINGTABLE``, width up to 0.024 um, any run
     - 0.024 um required
   * - ``LEF58_EOLKEEPOUT`` (``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY``)
     - the patch's end is 0.024 wide, below 0.025, so its keep-out reaches 0.048 ahead, 0.048 back and 0.02425 to
       each side; the pad's corner at (129.952, 35.898) is 0.018 to the side and 0.001 back

The pad stands off the M4 track grid. M4 tracks are at y = 0.012 + 0.048k and the rails at the row pitch of
0.27 um, so a rail falls on a track in one row of eight (2,248 of the 17,940 rail stacks in route_12). This rail
is 0.042 above track 35.868, so a wire on that track is 0.018 from the pad where a wire on the next track would
be 0.024.

Why the router passed it
------------------------

The patches are the router's own repair of corner spacing, and each pushes an end until it runs 1 nm alongside the
shape that it faced. Rewriting net9287's wire on a copy with and without them shows the chain (``check_drc`` in a
10 x 10 um box around the site):

.. list-table::
   :header-rows: 1

   * - net9287 and the VSS stack
     - markers at the site
   * - no patch
     - ``Corner Spacing`` between net9287's own M4 shapes, (129.989, 35.832) to (130.021, 35.856)
   * - the first patch (wire ends at 129.988)
     - ``Corner Spacing`` and ``Lef58EolKeepOut``, VSS and net9287, (129.952, 35.880) to (129.988, 35.898)
   * - both patches, as routed
     - ``Metal Spacing`` and ``Lef58EolKeepOut``, VSS and net9287, (129.951, 35.880) to (129.952, 35.898)
   * - both patches, VSS stack moved up 6 nm onto track 35.916
     - none
   * - net9287 rerouted in a cut-down copy (below)
     - none

The second patch turned a corner against the pad into a 1 nm run at 0.018, which breaks the spacing table. The
same 1 nm trick is legal beside anything on the track grid, where the gap is at least 0.024. No marker report of
the route names net9287: after pass 1 the nearest marker was 2.1 um away, after pass 2 6.0 um and after pass 3
27 um, and the last pass (``Start 4th guides tiles iteration``, ``Number of violations = 0``) works only around
markers. So the patch that made the fault was most likely added after the router's last check of that window and
never checked again. This is inferred from the geometry and the reports, not traced in the router's code, and a
worker boundary at the site was not ruled out.

Reroute of net9287 alone
------------------------

With its wire destroyed and an incremental global route, ``detailed_route`` on the whole block stopped with
``Error: out of memory`` at the start of its first pass (4 threads, 9.7 GiB resident under a 10 GiB address-space
limit, after 11.3 min). A copy holding 77,325 of the 206,383 instances on the full die stopped the same way. A copy
cut down to a 50 x 30 um die (x 120 to 170, y 30 to 60 um, 9,917 instances, net9287's two pins inside) then routed
in 13.0 min at 2.9 GiB. In that copy the nets that cross the edge became fixed special wires of the same shapes,
which gave EOL and corner markers of their own at 0.4 um and more from the site, so the router's passes (678, 669,
669, 9, 0) count those too. The router took the same jog and this time patched the lower wire
(``RECT ( 20 -12 53 12 )`` at the VIA34 at 129.969, a 1 nm run beside the upper via at 0.024). ``check_drc`` over
net9287's whole path (40 x 24 um) then names net9287 in no marker. The same box on route_12's database gives 42
markers, 2 of them the fault and the rest one-net markers and two corner markers that sign-off does not list. The
copy's box has 26, all one-net. These others were not traced, and the probe checks kept the clock nets' non-default
rules, which sign-off does not hold (drt_01).

Other sites
-----------

A count from route_12's database (its DEF, parsed outside the flow) took every signal M4 run, merged per net and
track, and every M4 pad of the power grid: 24,980 pads (17,940 rail stacks and 7,040 VIA45 on the SRAM supply
bars). 1,203 signal runs pass within 0.040 um above or below a pad, inside its x range widened by 0.048 um (gaps 18
nm: 1, 24 nm: 420, 30 nm: 376, 36 nm: 406). Only 5 of them end there, 4 of those ends are router patches, and 3 of
the patches run exactly 1 nm alongside the pad:

.. list-table::
   :header-rows: 1

   * - pad
     - net
     - end
     - gap
     - run alongside
     - markers (2 x 2 um box)
   * - VSS at (129.900, 35.910)
     - net9287
     - patch
     - 0.018
     - 0.001
     - 2
   * - VDD at (243.492, 36.720)
     - net5482
     - patch
     - 0.036
     - 0.001
     - 0
   * - VSS at (178.500, 64.530)
     - net5291
     - patch
     - 0.030
     - 0.001
     - 0
   * - VSS at (254.100, 10.530)
     - _026865_
     - VIA34
     - 0.030
     - 0.003
     - 0
   * - VSS at (362.100, 60.210)
     - _027058_
     - patch
     - 0.030
     - none, 0.042 apart
     - 0

The routed database in route_11's build folder (5_route.odb of 2026-12-23 23:16) has no such end beside a pad
(1,218 runs passing). The pattern is rare, and it fails only where the pad leaves less than 0.024.

Flow change
-----------

``add_pdn_connect -layers {M2 M5}`` in flow/cgra_tile/pdn.tcl takes ``-ongrid {M3 M4}``, which puts the M3 and M4
shapes of each rail stack on their routing tracks. The floorplan stage with it (4 threads, 78 s, 1.4 GiB) put all
17,940 rail stacks on an M4 track, left the 7,040 SRAM-bar vias as they were, and ``check_power_grid`` found every
VDD and VSS shape connected. ``check_drc`` in three 20 x 12 um windows of the floorplan found 0 markers with and
without the change. An on-track pad leaves 0.024 to each neighbouring track, so a 1 nm patch beside it is legal
(the moved-stack row above), and it blocks one M4 track instead of two. The change was not run in a full build:
its effect on placement, routing, IR drop, DRC, LVS and sign-off is not known.

Other fixes were weighed and not taken. The router's ``-repair_pdn_vias`` would take the grid's via out instead of
the wire. A keep-out around every stack would close tracks that 1,203 signal runs use beside the pads. Rerouting
flagged nets in the ECO needs a full-block pass (about 20 min and 30 GB on 12 threads), and the reroute above only
shows that the router chose the other patch once, for reasons not traced.

Not checked: a reroute of net9287 on the whole block (it does not fit in 10 GB on 4 threads), the one-net and
corner markers that ``check_drc`` shows beside the fault on the probe database, a worker boundary at the site, and
the grid change in any stage after the floorplan.
