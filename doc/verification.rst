Verification
============

The tile is checked at its ports by one self-checking testbench, ``cgra_tile_tb`` in ``tb/cgra_tile_tb.sv``, with the
design instantiated as ``dut``. The bench plays the NoC host. It drives ``s_axis`` as an AXI4-Stream master, drives
``m_axis_tready``, parses every outbound packet and compares it with results computed beforehand by a Python
reference model. It never looks inside the design, uses no DPI and writes no files, so the same bench runs on the RTL
and on netlists.

Expected results
----------------

``model/cgra_model.py`` is a functional model of the tile written from "Qinghai-CGRA tile interface". It is not cycle
accurate. After every inbound packet it runs the array to quiescence: the scheduler grants the lowest-numbered ready
subgraph, and a granted quantum is evaluated at once, element by element, through the active PEs in dataflow order.
For a mapping that keeps the mapping rules this gives the same elements, ``last`` flags, counts and op counter as the
tile, because every link carries quanta in grant order. The model refuses a case that would make the outcome depend
on timing, for example a PE input with no producer, an output with no consumer, writes beyond ``wpq``, quanta of
unequal length on one subgraph, a bank that two valid subgraphs read, or drops in two columns within one DATA
packet (the drop counter counts cycles).

``model/gen_cases.py`` builds every run as a host program, feeds the same packets to the model and writes the case
files. It is deterministic (fixed seeds) and first checks the model against a four-tap FIR worked by hand (taps 0.5,
0.25, -0.25 and 0.125 on x = 1000, -2000, 3000, 400 give y = 500, -750, 750, 1575, -900, 275, 50). The workload
FIR output is also compared inside the generator with a plain convolution.

.. list-table:: Case files in ``tests/cases/<run>/``
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``program.hex``
     - host directives, 128 bits each: inbound beats with ``tlast``, idle time, status checks, credit-managed
       streams, waits for result elements, resets, ``m_axis_tready`` and ``s_axis`` gap modes, end of run
   * - ``data.hex``
     - 16-bit elements of the streams
   * - ``expect.hex``
     - per bank, the elements the host must receive with their ``last`` flags, the allowed loss at a reset, and the
       DATA packet sizes where these are fixed
   * - ``status.hex``
     - expected status beats with compare masks, the busy-counter rule and the B0 sticky value

``make cases`` regenerates the files and fails if they differ from the committed ones.

The host
--------

The host keeps the credit rule of the interface document. For every bank it writes, it sends no more than 512 minus
the count of the last status packet, minus what it sent to that bank after the request of that packet. Streams are
sent in packets of a given size, in priority order, and a status request goes out only when some stream has less
than three packets of credit left, because each status packet delays the drains behind it. Where an outcome depends on
timing (a drop, a register read after a MAC), the case waits for result elements or polls status until the tile has
settled.

What is compared
----------------

Every element of every outbound DATA packet is compared with the expected stream of its bank, with ``last`` set
exactly on the final element of each closed stream. DATA headers must have a count from 1 to 28, the matching number
of beats, unused elements 0 and no bits outside their fields. Packet sizes are compared where the drains are
deterministic (a closed bank filled by one packet). Status packets are compared field by field under a mask. The mask
leaves out only the current subgraph ID in runs where subgraphs run concurrently, and the busy-cycle counter, which is
checked against bounds: 0 after CLEAR on an idle tile, at least the op count since CLEAR divided by 8, and at most the
``clk_core`` cycles since CLEAR or reset. Every status packet, including those the host asks for its credits, must
also have ``full`` equal to (count = 512), counts of at most 512 and its reserved bits 0.

On ``m_axis`` the bench checks the AXI4-Stream hold rule in every cycle outside a NoC reset: once ``tvalid`` is high
it stays high with the same ``tdata`` and ``tlast`` until the handshake. ``tlast`` must mark the final beat of each
packet, and a status packet may only arrive in answer to a request. At the end of a run the bench waits for every
expected element, then checks that no further beat arrives for 400 ``clk_noc`` cycles.

During a reset in mid-traffic the bench checks the port rules of the interface document:

* ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk_noc`` edge while ``rst_noc_n`` is asserted, and in
  the first cycle after its release.
* ``s_axis_tready`` is low from the fourth ``clk_noc`` edge of a core reset until the first edge after its release.
* ``s_axis_tready`` is back within 4 ``clk_noc`` cycles after both resets are released.
* A beat is offered on ``s_axis`` in the first cycle after every reset release.

A run passes only when its last line is ``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the run, the reason,
the time and the expected and received values, and ends the run. A watchdog ends a run after 400,000 ``clk_core``
cycles.

Runs
----

The run is chosen with ``+test=NAME``, and ``+period_ns`` sets the ``clk_core`` period (1 by default).
``clk_noc`` runs at 10/11 ns with its own phase, so the two clocks drift against each other. ``+verbose`` prints every
outbound packet, status reply and port change, and ``+stepping=b0`` expects the B0 sticky flag.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - workload
     - three kernels streamed with credits and run side by side: a 4-tap Q15 FIR over 6,000 samples (8 ops a
       sample), a GEMM block of 384 rows with weights held as immediates and MAC accumulation in R0 (8 ops a row), and
       a branch split into a steering subgraph and two branch subgraphs. Prints ``FIGURE ops_per_cycle`` and
       ``FIGURE cycles``
   * - config
     - every op code, operand source, output select, ``wreg`` and ``wsrc``, bank ``k``, steer, all eight entry
       indices and PE indices, CONFIG to R0 and R1, ignored CONFIG targets, entries treated as ``en`` = 0, an invalid
       subgraph descriptor, ``thr`` and ``wpq`` at their limits, random ones in every ignored input bit
   * - stream
     - DATA with counts that are not a multiple of 4, extra beats, packets that end early, a header alone, words
       for banks with a PE writer, unknown packet types, CTRL with payload, the longest DATA packet, CLEAR, ignored
       input bits, random ``s_axis`` gaps
   * - scheduler
     - a producer and a consumer sharing the bank input of one PE with tight output room, a steered split with
       unbalanced quanta over 1,400 elements, a close after the data has been read, a closed queue still being read,
       a close while quanta are in flight
   * - switch
     - the two deadlock mappings of the design review (a newer ID on a bank input while an older one is on the west
       input, and a multiply followed by an ALU quantum on the same output), with interleaved data and random
       ``m_axis_tready``
   * - multiply
     - back-to-back multiplies into a PE still busy with an earlier subgraph, MAC into R0 and R1 followed at once by
       a subgraph that reads the register, MULH and MUL on all corner operands
   * - bank_full
     - DATA past the room of a bank and into a closed bank, the drop counter and CLEAR, a status request answered
       after the drops, the full bank read out afterwards
   * - odd_count
     - 101 elements through a two-input subgraph and through a loopback bank (drains of 28, 28, 28 and 17), a
       multiply with an odd count, a packing register left open between packets
   * - core_reset
     - two core resets in mid-traffic, one on beat 6 of an inbound DATA packet with published packets held in the
       tile, which must finish while the core is in reset; stores and registers must survive, descriptors must not
   * - noc_reset
     - a NoC reset on beat 5 of a DATA packet to a bank that holds an odd-length packet, with outbound packets
       queued; the abandoned packet must leave no trace and the stream may lose one stretch
   * - backpressure
     - a 3-tap filter streamed with 40 % ``s_axis`` gaps and 30 % ``m_axis_tready``, then ``m_axis_tready`` low for
       2,000 cycles

For a reset run the expected stream of a host-read bank allows one lost stretch. After a core reset it must reach up
to what the model had drained at the reset, because the bank is cleared. After a NoC reset it may lie anywhere
before that point.

Building and running
--------------------

``mk/sim.mk`` holds the targets. ``make sim`` builds the bench with Verilator (``--binary --timing``, 4 jobs) into
``build/sim/`` and runs every run, failing if any run fails. ``make sim-one RUN=name`` runs one. The rule writes a
corrected copy of the kit's ``fakeram7_256x32`` model into ``build/sim/``, in which a write replaces the word and
``rd_out`` holds its value while ``ce_in`` is low. That copy is never committed.

Results
-------

On the current RTL, ``make sim`` at ``+period_ns=1`` gives:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - run
     - result
     - seconds
     - note
   * - workload
     - pass
     - 0.21
     - ``FIGURE ops_per_cycle 4.577``, 52,120 ops in 11,387 cycles
   * - config
     - pass
     - 0.11
     -
   * - stream
     - pass
     - 0.06
     -
   * - scheduler
     - pass
     - 0.20
     -
   * - switch
     - pass
     - 0.21
     -
   * - multiply
     - pass
     - 0.07
     -
   * - bank_full
     - pass
     - 0.07
     -
   * - odd_count
     - pass
     - 0.05
     -
   * - core_reset
     - pass
     - 0.07
     -
   * - noc_reset
     - pass
     - 0.07
     -
   * - backpressure
     - pass
     - 0.20
     -

The workload misses the goal of 6.0, and the array is not the limit. In the workload run with ``+verbose``, the
FIR input banks hold 350 to 480 elements throughout, while its output bank climbs to about 430 elements and reports
no room, and its drain packets of 28 elements arrive about every 48 ``clk_core`` cycles (0.58 elements a cycle).
A separate probe, not kept among the runs, preloaded 400 FIR samples. The array took 414 busy cycles for them
(7.7 ops a cycle), and the drain packets came every 44 cycles while the PE was writing the bank and every 31 cycles
after it stopped. The drain of an output bank that its writer is filling is therefore what holds the FIR near 0.6
samples a cycle.

Open points
-----------

* The sustained workload is 4.6 ops a cycle against the goal of 6.0 (see above).
* The busy-cycle counter is checked only against bounds, because its value depends on timing.
* The ready vector is 0 in every settled status packet, so it is checked only at 0. The current ID is checked in the
  runs that grant one subgraph at a time and masked in the others.
* Internal invariants (no write to a full buffer, bank-read latency) cannot be seen at the ports. They are left to
  assertions in the RTL and show here only as wrong or missing data.
* The bench has been run on the RTL only. Netlist runs and mutants have not been run yet.
