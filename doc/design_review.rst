=============
Design review
=============

Before design work, the plan was checked against the requirements by working concrete cases through it step by
step: ordinary operation, limits, errors and mode changes, and the budgets for area, pins, timing, clocks and power.
A second pass worked six more cases through the corrected plan, and two more faults were found by measurement
during implementation. Every fault that could be shown with a failing case is listed here with its fix, now part of
"Qinghai-CGRA tile specification", and the test or run that covers it.

Run names are those of the top-level testbench (``+test=NAME``), the Murphi models, the flow stages and the
``signoff`` checks. In the result column, "make sim, 4ec779e" means that the named testbench runs pass in ``make sim``
on the RTL of commit 4ec779e, and "make model" that the named models pass in ``make model`` and each named old-rule
variant stops with its own error in ``make model-old``. A check that depends on layout or sign-off runs that have
not been made is marked "not run yet". route_02 is the first routed run judged by the full sign-off.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - PE(0,1) holds tokens of the old ID on its west input and one of the new ID on its bank input. Serving inputs in
       a fixed order sends the new token east first, and PE(0,2) then sees the new ID on its west input and the old
       one on its bank input, with no entry able to fire. A multiply hop upstream reorders tokens the same way.
     - high
     - Each PE and ``col_port`` lane keeps a grant queue and serves quanta in grant order. The last token of a quantum
       on each link carries ``eoq``, and the next entry becomes active only after the firing that takes it.
     - ``proto/grant_order.m``, testbench run ``switch`` with both mappings
     - pass (make sim, 4ec779e), pass (make model)
   * - 2
     - A receiver holds one token and shows ready. Two MULs issued in consecutive cycles both see that ready and
       land two cycles later, the second into a full buffer.
     - high
     - The multiplier is a valid/ready pipeline. A multiply issues only when stage 1 can advance, and leaves stage 2
       only when every receiver has room.
     - ``multiply`` (back-to-back MULs into a stalled consumer, with an assertion that no buffer is written while
       full), ``proto/grant_order.m``
     - pass (make sim, 4ec779e), pass (make model)
   * - 3
     - With a read issued only when the 2-entry PE buffer will have room, the 4-cycle read path keeps one pair in
       flight per 6 to 7 cycles, about 0.3 tokens a cycle.
     - high
     - A pair FIFO of 4 entries per lane in ``col_port``, with reads issued against its free entries. The first
       element arrives 3 cycles and the second 4 cycles after the address.
     - ``workload`` (one element per cycle from each input bank at the measured ops per cycle)
     - pass (make sim, 4ec779e)
   * - 4
     - An output bank's free space meets its threshold, but the tokens already in the array and two granted quanta
       owe more writes than that. The last writes wait, the producer's quantum never ends, and the consumer behind
       the shared PE bank input never starts.
     - high
     - Output banks reserve ``wpq`` of room at each grant, release one per write and the rest at the quantum's
       ``eoq``. ``has_room`` counts the reservation.
     - ``proto/queue_grant.m``, ``scheduler`` (producer and consumer sharing a PE bank input)
     - pass (make sim, 4ec779e), pass (make model)
   * - 5
     - Without forwarding, each top-row multiplier needs its own copy of ``x`` from its own column's bank. A 4-tap
       FIR then reaches about 3.5 operations per cycle and a GEMM block about 2, while a run with preloaded banks
       could still print 6.
     - high
     - Entries forward operand A to any output, DATA headers carry a bank mask, and operations per cycle are measured
       from the first DATA beat accepted on ``s_axis`` to the last result beat on ``m_axis``.
     - ``workload`` (``FIGURE ops_per_cycle``), ``signoff`` goals
     - pass (make sim, 4ec779e), 6.208 ops/cycle. Sign-off bench and goals pass with 6.208 (route_02)
   * - 6
     - A core reset during an outbound packet withdraws ``m_axis_tvalid`` before its last beat is taken. A NoC reset
       during an inbound DATA packet leaves part of it in a bank, and ``pkt_decode`` reads the next packet's payload
       as data.
     - high
     - ``noc_tx`` publishes whole packets and keeps them through a core reset. A NoC reset empties both FIFOs and
       abandons the packets in ``pkt_decode`` and ``out_engine``. DATA advances a bank's tail only at ``tlast``.
       ``noc_rx`` drops the rest of a packet cut by a core reset.
     - ``core_reset``, ``noc_reset`` (each reset alone, mid-packet in both directions, with an access in the first
       cycle after it ends)
     - pass (make sim, 4ec779e)
   * - 7
     - A queue closed with 101 elements returns (a100, pad) and (b100, pad). The PE adds the pads, writes a 102nd
       element into a closed queue, and the host receives a pad.
     - high
     - A half pair is injected as one token, with ``last`` on the final real element. Outbound DATA headers carry the
       element count.
     - ``odd_count`` (101 elements)
     - pass (make sim, 4ec779e)
   * - 8
     - The release of the core reset reaches ``clk_noc`` flops at any phase, and ``s_axis_tready`` and the FIFO write
       enable can leave reset an edge apart. With synchronous resets, a beat can be taken in the edge after the
       assertion.
     - medium
     - Each reset has a synchronizer in each clock domain. The port handshakes are gated by the synchronized resets
       (and by ``rst_noc_n`` itself, at once) and rise only after both releases.
     - ``signoff`` crossings, ``core_reset``, ``noc_reset`` (no transfer while the logic behind a port is in reset)
     - pass (make sim, 4ec779e). Sign-off crossings pass, 10 schemes (route_02)
   * - 9
     - The host fills bank A to 512 and goes on sending to it. ``pkt_decode`` stalls on the full bank. Bank B gets
       no data, and no control or status packet gets through.
     - medium
     - DATA words to a full queue are dropped and counted, and the inbound stream does not stall. The host keeps a
       credit per bank from the status count.
     - ``bank_full`` (DATA past the room, then a STATUS request that is answered)
     - pass (make sim, 4ec779e)
   * - 10
     - The fakeram7_256x32 pins are small M4 squares on one edge, M4 runs one way only and the macro is an M4
       obstruction. Turned by 90 degrees, no wire or via can reach a pin.
     - high
     - Macros stay upright (R0 or MY), in staggered north and south rows of face-to-face pairs.
     - first placement, global route, ``signoff`` macros and routing
     - global route without overflow on any layer (cts_04); sign-off macros pass on route_02, and its routing check finds
       no open net among 89,630 signal nets (it fails on router violations, listed in signoff/pending). The
       floorplan check finds all 16 macros R0 or MY in place_05
   * - 11
     - The one-cycle PE hop had about 20 ps of margin. The SS clock to Q of SDFHx1 is 77 to 94 ps rather than 60,
       OCV and skew add about 90 ps, and the ID lookup alone is about 10 gate levels.
     - high
     - Grant order lets the active entry come from a register loaded ahead of time, so the firing cycle sees only
       registered valid, ready and entry bits. The budget was redone with Liberty figures and keeps about 150 ps.
     - first placement (PE hop paths at SS), ``signoff`` slack
     - place_05: the worst PE hop (operand select into the neighbour's input buffer) has +76.8 ps at SS with ideal
       clocks. Sign-off setup slack on the routed route_02 is +9.7 ps at SS
   * - 12
     - The area estimate used 0.075 um2 per logic cell, below the smallest NAND2 (0.087 um2). At 0.10 um2 the old
       outline would have been at 54% utilization.
     - medium
     - The outline was derived again at 0.10 um2 per cell, 361.8 x 72.36 um. The first synthesis (place_01) gave
       432.0 x 86.4 um by the same rules, and the floorplan script now derives the outline from each netlist
       (406.944 x 82.080 um in place_03).
     - first synthesis, ``signoff`` size and placement (utilization)
     - outline recomputed from place_01 and from place_05 (408.24 x 82.08 um). Sign-off placement passes at
       56.9% final utilization (route_02)
   * - 13
     - The IR budget was taken at 0.7 V, but the targets stand at SS, 0.63 V. The allowed drop is 18.9 mV rather than
       21 mV, and the current is 11% higher.
     - medium
     - IR is judged at SS, with 9.45 mV on M8 and M9 from the feed points and 9.45 mV below. The locked limits set the
       power corner to SS.
     - ``signoff`` ir
     - sign-off ir passes at 2.01% (12.7 mV) on route_02, fed at a 40 um bump pitch
   * - 14
     - An SRAM clock pin (25 fF, the load of about 54 flops) hung on a leaf of 20 flops after the tree is built slows
       that leaf by about 39 ps.
     - medium
     - Each SRAM clock pin is a tree sink with its own buffer, balanced to its bank controller's registers.
     - ``signoff`` clocks (skew and port registers after the clock tree)
     - cts_01: each SRAM clock pin lands within -25.4 to +17.8 ps of its bank's registers at SS. The tree as a whole
       misses the plan (203.7 ps of skew after global route), listed in signoff/pending. On route_02 the 16 SRAM
       clock pins arrive between 487.2 and 521.0 ps at SS, inside the span of the registers (472.4 to 533.9 ps)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - A published packet waits on ``m_axis`` with ``tready`` low when the core reset alone is asserted. Gating by
       that reset drops ``tvalid`` before the handshake. On ``s_axis``, ``tready`` falls at a point unrelated to
       ``clk_noc``, and the sender can count a beat that ``noc_rx`` did not take, and if that beat carried ``tlast``,
       the next packet is dropped whole.
     - high
     - Fixed. The core reset no longer gates ``m_axis_tvalid``. Its assertion is synchronized into ``clk_noc``, and
       ``s_axis_tready`` falls from a ``clk_noc`` register. ``noc_rx`` is not in core reset and discards the beats it
       takes meanwhile.
     - ``core_reset`` (a published packet held by ``tready`` low through the reset), ``signoff`` crossings
     - pass (make sim, 4ec779e). Sign-off crossings pass (route_02)
   * - 2
     - A subgraph steers 40 results of each quantum to bank Y, including the ``eoq`` token, and 24 to bank Z. Z gets
       no ``eoq``, keeps 40 elements reserved per quantum, and after 12 quanta has too little room left for any
       grant. The subgraph never runs again, and Z is never closed either.
     - high
     - Fixed. A steered write places an entry in both banks of the pair. The selected bank gets the element, and
       both get ``eoq`` and ``last``.
     - ``scheduler`` (unbalanced steering over many quanta), ``workload`` (branch kernel), ``proto/queue_grant.m``
       with variant OLD_STEER_EOQ
     - pass (make sim, 4ec779e), pass (make model)
   * - 3
     - 128 elements reach bank X and two quanta read them all before a delayed CTRL CLOSE arrives. The close finds X
       empty, no token ever carries ``last``, and results below the thresholds of the downstream banks stay there.
     - high
     - Fixed. An open queue reports ``has_data`` only with at least 65 unreserved elements (max(``thr``, 65)), so one
       element always remains for the close to mark with ``last``. A host-read queue is drained the same way, 28 at a
       time while at least one element stays.
     - ``scheduler`` (close sent after the data has been read), ``odd_count`` (open host-read banks of 56 and 28),
       ``proto/queue_grant.m`` with variant OLD_OPEN_THRESHOLD
     - pass (make sim, 4ec779e), pass (make model)
   * - 4
     - Subgraph 0 accumulates into R0 with MAC, and subgraph 1 reads R0 to output the sum. With tokens back to back,
       the first firing of subgraph 1 reads R0 one cycle before the last product is added.
     - high
     - Fixed. A firing that reads a local register, or an ALU firing that writes one, waits while a multiply that
       writes that register is in the pipeline. Back-to-back MACs into one register do not wait, because the
       accumulator is read in the last stage.
     - ``multiply`` (MAC quantum followed by a read of the accumulator), ``proto/grant_order.m`` with variant
       OLD_MAC_HAZARD
     - pass (make sim, 4ec779e), pass (make model)
   * - 5
     - A closed bank holds its final 64 elements, all reserved by one grant. After the status round trip it still
       reports data, and the same subgraph is granted again. That quantum has no token and no ``eoq``, and it blocks
       every later grant on the PEs it uses.
     - high
     - Fixed. A closed queue reports ``has_data`` only when count minus reserved data is above 0, and reserves the
       smaller of 64 and that figure.
     - ``scheduler`` (closed queue still being read), ``proto/queue_grant.m`` with variants OLD_CLOSED_HAS_DATA and
       WAIT = 5
     - pass (make sim, 4ec779e), pass (make model)
   * - 6
     - A packet leaves 65 elements committed, the 65th in the packing register. The next packet writes it out with
       its own first element and keeps its second, and then a NoC reset cuts it. The following packet pairs the
       stale element with its own, and the committed 65th element is lost.
     - medium
     - Fixed. The packing register has a committed copy, updated at ``tlast``, from which it is restored when a
       packet is abandoned.
     - ``noc_reset`` (an odd-length packet, then a cut packet, then a check of every element)
     - pass (make sim, 4ec779e)


Implementation
==============

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - The workload run measured 4.577 operations per cycle against the goal of 6.0. DATA words took a bank's port
       in every cycle, so a bank being filled held up its reader. ``out_engine`` had one drain command in flight and
       waited for every word of it, and the 8-entry ``noc_tx`` held one packet, so the drains fell behind the
       results.
     - high
     - ``pkt_decode`` sends at most one DATA word every other cycle. ``out_engine`` keeps two drain commands
       outstanding, reserves room in ``noc_tx`` for the whole packet at the issue and writes packets back to back,
       and the bank drained last gets a second command once. ``noc_tx`` is 16 entries deep.
     - ``workload`` (``FIGURE ops_per_cycle``)
     - pass (make sim, 4ec779e), 6.208 ops/cycle
   * - 2
     - In run place_02 the path from the drain command register in ``out_engine``, at the east end, to a bank's
       ``drain_avail`` failed by 87.5 ps at SS. It passed the bank index decode and a 10-bit subtract in one cycle,
       and all 11 failing endpoints were on it.
     - high
     - Each column registers the drain command before its banks decode it, and ``out_engine`` keeps its decisions
       7 cycles apart so that it never decides on a count older than its last command. Two commands in flight hide
       the extra cycle.
     - placement runs (worst ``clk_core`` slack at SS)
     - place_04 showed the four column registers merged by synthesis (-56.0 ps); with each column loading only its
       own commands, place_05 has +67.3 ps on this path


Review of the first routed pass
===============================

route_02 was the first run to reach a routed GDS and a full sign-off. Its records were worked through for the
causes of its misses, and each was traced in the database or the reports before a change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - The detailed route does not finish in a working day. route_01's first pass took 74 minutes on 8 threads,
       route_02 peaked at 35.3 GB, and route_02's second pass left 3,240 markers, mostly end-of-line keep-out on M2
       and spacing on M3, while global route used 22% of its resources.
     - high
     - The markers were placed against the cells under them and the strap columns (``scripts/drc_markers.tcl``).
       AO221x1 and AO32x1, 1.4% of the cell area, sat under 77% of the M2 keep-out markers and are barred. 320 of
       380 M3 spacing markers lie in the via-stack columns under the M5 straps. The grid has the platform's own
       5.4 um pitch, not twice its density, and was kept for now. Fillers, decaps and hold buffers were not
       over-represented at the markers and were kept.
     - route_03 (router passes and markers)
     - route_03: first pass unchanged (23,245 markers in 69 minutes on 8 threads). route_04, with AO221x2 barred
       too: 20,510 after the first pass in 62.8 minutes on 12 threads at 32.3 GB, then cut off by a machine shutdown.
       route_05 and route_06 stalled at about 100 violations from the sixth pass: 105 of route_06's 121 were
       rect-only markers at the vias of the double-width clock trunk (M2 to M6 are rect-only), which no pass can
       repair. With the trunk rule at double spacing only (78cc5da), route_07 routed to 0 violations in five passes,
       69.6 minutes of router time on 12 threads at a 35.1 GB peak. route_08 routed to 0 in seven passes (78.6
       minutes, 35.0 GB), and signoff found 0 router violations, 0 deck errors and 0 LVS shorts or opens on its
       final database. The route stage does not restart from a saved pass
   * - 2
     - Hold after routing: -9.6 ps at FF, -8.4 ps at TT, -3.6 ps at SS, on QN-to-SI scan paths. Hold repair at
       global route stopped at its 1% buffer cap with 3,313 endpoints still inside the 10 ps margin, and extraction
       moved 89 of them below zero (clock skew on the worst path 35.9 to 44.4 ps).
     - high
     - The ECO stage repairs hold on the extracted parasitics with the tree stage's 5% buffer cap.
     - ``make eco``, ``signoff`` slack
     - eco_01: on route_02's SPEF the repair reaches +10.0 ps at FF with setup unchanged, for 4,087 buffers. An
       incremental route of ECO buffers costs about a full route (route_07, route_08), so hold is now settled at
       global route in rounds with a 3% cap a round (hold_01, 31725f9), and the ECO adds buffers only below zero
       and repairs setup by threshold swaps, which keep every wire (1d94bfd). route_08: hold +0.8 ps at FF,
       +6.7 ps at TT, +12.6 ps at SS in both modes by signoff, shift paths included, with no ECO route
   * - 3
     - 112 pins over 320 ps of slew at SS after extraction that repair at global route did not see.
     - medium
     - The wire model was not optimistic: over all nets, extraction gave 0.81 times the estimated capacitance. 40 of
       the pins were already over the limit on the saved global-route database, made by the setup and hold repair
       that followed the slew repair, and the rest sat 2 to 36% above the average capacitance of their layers.
       Repair at global route now aims 20% under the limit and runs again after hold repair, and the ECO stage
       repairs slew on the extracted parasitics.
     - ``signoff`` electrical
     - route_08: 0 pins over the slew or capacitance limits at any corner (worst slew 286.8 ps at SS)
   * - 4
     - 45 clock pins over 60 ps of slew at TT, the worst 113.2 ps at ``u_noc_rx.u_sync_read``. Six clk_noc leaf
       buffers of the tree sit mid-strip while their registers lie 100 to 135 um away at the two ends.
     - medium
     - Leaf copies for registers farther than 40 um from their leaf (``flow/cgra_tile/clock_split.tcl``). At the
       tree, register clock pins over 60 ps went from 53 to 20 and every clk_noc pin cleared, with skew unchanged.
       Two side effects (a leaf left with only its dummy load, slower inputs to the copies) must be settled before
       the step enters the flow.
     - cts_06, ``signoff`` clocks
     - in the tree stage since route_04. route_08 and route_09: 14 of 14,643 clock pins over 60 ps at TT, worst
       68.0 ps at ``u_noc_tx.g_entry[6].word[14]``, whose leaf stands 28 um from its registers, inside the copies'
       40 um bound. cts_08 moves such leaves to their registers' centre (118 register pins over 20 um from their
       leaf in place of 545), in the flow since ce6fa1b. route_10 (``make signoff`` of ce6fa1b): 0 of 14,643 clock
       pins over 60 ps at TT, worst 41.4 ps; the pending rows are gone (f814b4b), and sign-off of route_10's A0
       database at f814b4b passes clocks. route_11 (``make signoff`` of the release commit 0db99ec): 0 of 14,643
       pins over, worst 40.4 ps, and its own sign-off passes
   * - 5
     - The clock plan is not built. The stock tree with leaf balancing had 61.5 ps of skew and 533.9 ps of
       insertion on clk_core once extracted.
     - medium
     - A trunk from the clock pin with a tap per column, trees under the taps and every gate, and leaf balancing
       (``flow/cgra_tile/clock_trunk.tcl``).
     - cts_05, check-clock
     - 28.0 ps of skew and 422.4 ps of insertion at the tree (31.2 and 545.0 for the flow's tree). The trunk is in
       the flow since route_04, at double spacing only since route_07. On route_07's extracted route before the ECO:
       48.4 ps of skew and 435.5 ps of insertion on clk_core at SS (check-clock); on route_08's and route_09's final
       databases 86.0 and 473.9 ps. With the leaves at their registers' centre (cts_08, route_10): 44.1 and
       430.6 ps, both still missed and in signoff/pending; 99% of the clock pins lie within 32.2 ps, and the
       clk_noc stream registers within 14.4 ps of their mean. route_11, the release run: 42.8 and 430.4 ps, 99% of
       the pins within 34.4 ps
   * - 6
     - No figure came from ``make signoff`` on a clean checkout, and route_02's later stages were started by hand.
     - high
     - route_03 is a clean clone with an empty build folder, run by ``make signoff``.
     - route_03 to route_07
     - route_07 (clean clone of f17cf88, ``make signoff``) routed to zero violations and went on to the ECO stage;
       see runs/route_07.rst for how far it got. route_08 reached GDS, views, a full sign-off and the own checks
       from one clean clone, but its stages after the detailed route ran by make with ``-o`` on the earlier
       databases, across four ECO attempts (runs/route_08.rst). route_09 is one ``make signoff`` of 5fc15a4 from a
       clean clone, every stage by make in one pass, A0 and B0 included, in 3.3 hours; it repeated
       every A0 figure of route_08. route_10 is the same for ce6fa1b; its sign-off failed only on a pending row
       that its own result made stale. route_11, the same for the release commit 0db99ec, gave SIGNOFF PASS for A0
       inside ``make signoff``
   * - 7
     - The specification's size table still showed place_03 with its flops not recorded.
     - low
     - A table of cells and flops by unit of the frozen RTL against the plan's estimates, from a synthesis that keeps
       the unit boundaries, with the flat total.
     - doc/specification.rst
     - 75,026 cells and 14,472 flops flat (5b5ae6d)
   * - 8
     - The bench did not check the order of drain packets across banks nor a status packet's place among them, and
       control-logic mutants on a second draw were at the bar (14 of 20).
     - medium
     - The interface gives the order that ``out_engine`` keeps, and ``backpressure`` checks it in two windows. New
       tests in existing runs for the survivors of the second draw.
     - ``backpressure``; ``signoff`` mutants
     - 27 of 30 and 18 of 20 (default draw), 27 of 30 and 19 of 20 (seed 2)
   * - 9
     - The spare share counted every spare by name, so repair buffers and the spares that B0 uses could erode the 2%
       unseen.
     - medium
     - check-floorplan counts only unused spares and also holds 2% after B0 takes 30 gates. A bad input with spares
       wired into logic passes the old count and fails the new one.
     - check-floorplan, check-floorplan-bad
     - 2.185% on route_02's final database, 2.155% after 30 gates; route_08: 2.041% (2,166 of 106,126), 2.013%
       after 30 gates


Review of release 1.0
=====================

Release 1.0 (0db99ec, run route_11) was reviewed after its release, with a second ``make signoff`` of its
documents commit f4be9cd from a clean clone. The findings keep the review's own numbers.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - Three builds of one commit from one placed database gave three results. The tree stage of the second release
       build reported hold at FF on 21 endpoints below zero where route_11 reported 20, and the global route's slack
       and the detailed route's passes differed after it. Two tree stages on this machine from route_11's placed
       database matched step by step up to ``optimize_mirroring``, which mirrored 34,533 and 34,532 cells of equal
       databases with one thread set around it.
     - medium
     - The mirroring depends on the session's memory as well as on the database, and fresh sessions repeat. It now
       runs first in the global route's session, straight after the load, and no longer at the end of the tree stage.
     - repeat_01 (two runs of each stage from one database on 4 threads, md5 after every step); repeat_02 (the
       tree and global route stages by make at 12 threads beside route_13); route_14 (the whole flow again by
       ``make signoff`` from an empty folder, against route_13)
     - repeat_01: the tree stage by make gave ``4_cts.odb`` c3db8965... twice. The global route stage gave the same
       instances, connections, guides, access point positions, log and slack twice (+10.2 ps setup at SS, +10.0 ps
       hold at FF), but not the same file: from ``repair_timing -setup`` on, the access points of 14 cells swapped to
       SLVT get other ids. repeat_02 at 12 threads: ``3_place.odb`` 47081cc7... as in route_11 and route_12,
       ``4_cts.odb`` 27c3b840... twice, and the global route equal in its content dump (1,309,719 lines), log and
       slack, with the access-point ids of 25 resized cells different. route_14, the same flow files built again
       from an empty folder, gave route_13's design at every stage: placement and tree byte for byte, the global,
       detailed and ECO routes, the leakage recovery and the final database equal in their content dumps with
       every wire (``scripts/db_content.tcl``), the SPEF files equal but for their dates, the GDS equal with its
       dates zeroed (``scripts/gds_content.py``), and 94 of sign-off's 95 figures equal (the other is a run time).
       The database files still differ in their ids

   * - 2
     - About 8,400 of release 1.0's 9,509 hold buffers padded hops from a flop's QN to the next SI, because the
       chains were stitched in bands along the strip before the tree, so consecutive flops hung on different
       leaves, clock gates and columns.
     - medium
     - After the tree, the chains are stitched again in the tree's depth-first order, one piece of each column a
       chain from west to east, the flops of a leaf in a nearest-neighbour walk (flow/cgra_tile/scan_order.tcl).
       The chain file that scan-sim and check-floorplan read is written anew, and spare flops stay on their
       chains. The stages count hold buffers by the pins that they serve.
     - cts_09; route_12
     - Hold buffers on scan inputs only: 3,371 against 84 after the tree stage, 95 after the global route of
       route_12 (1,565 in all, against 9,509 in route_11). The global route's first hold round repaired 49
       endpoints (route_11: 4,714) and the stage took 14 minutes (route_11: 58.4)
   * - 3
     - The specification and the flow's settings kept RVT for leakage recovery at the end, and no stage swapped a
       cell toward it (route_11: 0 swaps). Standard-cell leakage was about 1.3 mW of the 19.77 mW outside the
       macros.
     - medium
     - A leakage recovery stage after the ECO swaps cells of one size up a flavour (SL to L, L to R) where setup at
       SS keeps 10 ps, hold keeps 5 ps and slew and capacitance their limits, with flops, clock gates, the clock
       tree and spares left alone. Each master pair's abstract is compared before it is used. B0 cannot take such a
       step, because the implant is a base layer.
     - ``make leakage``; ``signoff`` power, slack and electrical; run eco_02
     - on route_11's database 40 SL to L and 58,401 L to R, leakage at SS 1.21 to 0.84 mW, setup +5.9 ps, hold
       +4.8 ps. A first run with 2,424 XOR2 and XNOR2 swaps more (a filter fault, fixed): 19.77 to 19.02 mW
       outside the macros, slack and electrical pass. In route_13, the release 1.1 run: 40 SL to L and 50,352 L
       to R, leakage at SS 1.058 to 0.696 mW at the stage; sign-off reads 16.63 mW outside the macros (route_12,
       the same route without the stage, 17.30 mW), setup +3.6 ps at SS
   * - 4
     - B0's skew, insertion and stream registers were given as A0's ("unchanged by a metal-only respin"), but
       check-clock never ran on B0, and B0's worst clock-pin slew differs from A0's (40.409 against 40.412 ps). B0
       lost 3.7 ps of setup at SS on a path whose cells the ECO did not touch.
     - medium
     - ``make b0`` runs check-clock on B0's final database and SPEF after B0's sign-off (``make b0-clock``), and a
       miss fails ``make b0`` and so ``make signoff``. B0's misses stand in signoff/pending as ``b0_clock_skew`` and
       ``b0_clock_insertion``. Keeping spacing to the clock nets in B0's route is open.
     - ``make b0-clock``, b0_clock_01
     - b0_clock_01 on route_11's databases: skew 44.0 ps and insertion 433.9 ps on clk_core at SS (A0 42.8 and
       430.4 ps), every clk_core pin 2.0 to 5.6 ps later. B0's route changed no wire beyond its 58 nets, but with
       the clock nets' spacing rules off, two rerouted nets run beside the root clock net that launches the worst
       setup path (+2.7 fF), and the trunk gains 0.6 fF, so that path's slack went from +5.8 to +2.1 ps
   * - 5
     - The ECO repaired only hold below zero, so A0 kept +1.3 ps at FF, and B0, whose route changes wires beside
       paths it never touches, came out at +0.5 ps. Endpoint by endpoint, route_11's B0 took up to 2.1 ps of hold
       at FF and 3.4 ps at SS, and 7.3 ps of setup at SS, from endpoints outside its cones.
     - medium
     - A0 keeps 5 ps of hold at SS, TT and FF on its extracted wires and 10 ps of setup at SS (specification,
       Timing budgets, Hold). The ECO stage loads the three corners and repairs hold to the margin, aiming 1 ps
       above it because its new nets are estimated.
     - ECO stage slack table; ``signoff`` slack; run eco_02
     - on route_11's route 7 buffers, 14 nets rerouted, 0 router violations, hold at FF +1.3 to +4.8 ps: 0.16 ps
       short of the margin on one endpoint. In route_13 the margin was missed: the worst endpoint was an SRAM
       write enable at +1.2 ps at FF, the repair made no change yet reported 7.2 ps, and the net to that pin left
       the repair session without its wire, most likely so that the timer estimated it (runs/route_13.rst). The
       router took that net up again, and the ECO ended at +0.9 ps. After the leakage recovery sign-off reads
       +4.8 ps there. eco_03 traced it: ``repair_timing -hold`` took back a trial on the path's net, which was then
       timed without parasitics (+10.6 ps read, +1.2 ps on the SPEF) and lost its wire. On branch ``eco_hold``
       (merged after release 1.1) the ECO puts a hold cell at each endpoint pin under the margin instead; on
       route_13's routed database that gave +7.3 ps at FF after its route with one HB1 cell. Not yet in a full
       build, and the leakage stage after it was not run on that database
   * - 6
     - The README's layout picture (runs/route_11.png) showed the routing of M4 to M7 filled over the whole strip,
       so the macros, the columns and the clock trunk could not be told apart.
     - low
     - ``flow/cgra_tile/picture.py`` draws the final DEF in the colours of the placement picture: the registers
       and clock gates of each column in its own colour, the SRAM macros outlined in their column's colour, other
       logic in grey, the clock trunk from each pin to the taps in red, the rest of the clock tree in light grey and
       the signal routing dimmed, with a legend below the strip. It stops with an error when the DEF has no clock,
       trunk or signal wires or is missing a column's registers or macros.
     - finish stage (``reports/6_final.png``)
     - route_11's final database drawn anew: 1200 x 309 pixels, 84 KB, 7,140 clock nets of which 15 are trunk,
       11,754 column registers and clock gates, 16 macros. A DEF with its clock nets marked as signal stops the
       script with an error and no picture
   * - 7
     - The README named an issue number in its open items and gave the length of the route as fitting a working
       session, not as a time.
     - low
     - The README gives route_11's stage times, the row of the first routed pass keeps its own (78.6 minutes),
       and no file names an issue number.
     - ``git grep -i issue``
     - route_11: global route 58.4 minutes, detailed route 83.5 minutes (runs/route_11.rst)
   * - 8
     - A core reset asserted while a CONFIG write is still on the strip bus had no stated outcome. The interface
       left it open, so no run could tell a ``cfg_bus`` that keeps its strobes through a core reset from one that
       clears them, and that mutant survived route_11's sign-off.
     - medium
     - The specification and the interface now state what the RTL does. A CONFIG write is applied if it has
       reached its PE's column when the synchronized core reset acts and is lost otherwise, every other write and CTRL
       strobe on the bus is lost, and the writes decoded before a NoC reset are applied. The RTL is unchanged.
     - ``core_reset`` (third reset); ``signoff`` mutants
     - ``core_reset`` passes on the RTL (``make sim`` at 0d87aa4), on B0 (``make sim-b0``) and on route_11's two
       netlists (``signoff`` gatesim at b858c98), and fails on a copy
       of the RTL whose strobes lose their reset (bank 13 gets 0x0b10 where 0x0310 is expected). Mutants at
       0d87aa4: 28 of 30 and 18 of 20 on the default draw, that mutant caught by ``core_reset``. The four
       survivors left count as not caught


Review of release 1.1
=====================

Release 1.1 (84f792f, run route_14) was reviewed after its release. The fixes are in release 1.2 (run route_16) and
in release 1.3, whose release run route_17 built the same A0 again.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 22 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - The reset synchronizers cleared their stages asynchronously, so the internal copies of both resets reached
       the D pins of the synchronous-reset registers at any time in the cycle, and registers of one cone could see
       the assertion at different edges. With ``pkt_decode``'s state register seeing a NoC reset one ``clk_core``
       edge before its abort register, a DATA packet cut after 10 of its 40 elements left them in the working tail,
       and the next packet to that bank came out with them ahead of its own 8 (k = 18 where 8 is expected). The
       same form was in ``out_engine``'s drain count, in the write and read pointers of both FIFOs, and in B0's
       status read strobe.
     - high
     - Each synchronizer passes its reset through two flops with no reset of their own, so assertion and release
       reach every register of a domain at one edge of its clock. Only the gating of ``s_axis_tready`` and
       ``m_axis_tvalid`` takes ``rst_noc_n`` itself, and the one flop that records the ``s_axis`` handshake samples
       it. The core reset acts two ``clk_core`` cycles after its assertion, which the interface's CONFIG rule now
       counts.
     - own check ``reset-cones`` (CI, ``make signoff``, ``make b0``); ``core_reset`` (third reset, now asserted at
       beat 20); ``signoff`` crossings
     - route_17 (as route_16): reset-cones passes on the synthesized netlist (CI runs it too, and fails it on the
       synchronizer that asserts asynchronously, 2,747 registers); A0 SIGNOFF PASS with crossings 10 of 10; B0
       SIGNOFF PASS with crossings 10 of 10 and reset-cones passing on B0's synthesized netlist
