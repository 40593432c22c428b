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

``make cases`` regenerates the files and fails if they differ from the committed ones. Given a folder as its
argument, the generator writes the cases there instead and leaves the committed ones alone.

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

The order of packets across banks is compared inside drain-order windows, which the ``backpressure`` run opens
after all elements of the window have been committed while ``m_axis`` is stalled. Within a window the count of a bank
at any drain decision is known: it is the bank's total less the elements that have arrived, because packets leave in
the order their drains were decided. The bench then holds every change of bank to the two orders of section
"Outbound order" of "Qinghai-CGRA tile interface": no eligible bank is skipped in the rotation, and a bank that
starts a run sends a second packet if it is still eligible. The packets already in ``noc_tx`` when the window opens
were decided before it and only set the starting bank. A status request sent during the stall must be answered by
the packet right behind the two drain packets held in ``noc_tx``.

These checks were seen to fail in a scratch copy of the tree, each time in ``backpressure``: with ``follow`` in
``out_engine`` held at 1 ("bank 7 sent one packet and yielded to bank 8 while still eligible"), with the lowest
eligible bank taken instead of the rotation ("bank 0 after bank 5 skips eligible bank 7"), and with the status
place limit set to 1 ("status packet after 2 DATA packets, at most 1 allowed"). A first version of the case sent
the status request too close to the opening of ``m_axis`` and failed the same way, because the request reached
``out_engine`` after the next drain had been decided.

On ``m_axis`` the bench checks the AXI4-Stream hold rule in every cycle outside a NoC reset: once ``tvalid`` is high
it stays high with the same ``tdata`` and ``tlast`` until the handshake. ``tlast`` must mark the final beat of each
packet, and a status packet may only arrive in answer to a request. At the end of a run the bench waits for every
expected element, then checks that no further beat arrives for 400 ``clk_noc`` cycles.

During a reset in mid-traffic the bench checks the port rules of the interface document:

* ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk_noc`` edge while ``rst_noc_n`` is asserted, and in
  the first cycle after its release.
* ``s_axis_tready`` is low from the fourth ``clk_noc`` edge of a core reset until the first edge after its release.
* ``s_axis_tready`` is low at the first three ``clk_noc`` edges after both resets are released and high at the
  fourth.
* A beat is offered on ``s_axis`` in the first cycle after every reset release.

A run passes only when its last line is ``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the run, the reason,
the time and the expected and received values, and ends the run. A watchdog ends a run after 400,000 ``clk_core``
cycles.

Runs
----

The run is chosen with ``+test=NAME``, and ``+period_ns`` sets the ``clk_core`` period (1 by default).
``clk_noc`` runs at 10/11 ns with its own phase, so the two clocks drift against each other. ``+verbose`` prints every
outbound packet, status reply and port change, and ``+stepping=b0`` expects the B0 sticky flag. The B0 copy of the
bench expects the flag by default (see "Stepping B0" below).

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
       subgraph descriptor, ``thr`` and ``wpq`` at their limits, random ones in every ignored input bit. Then three
       sweeps of chained subgraphs in which every PE writes its own result bank. In the first two, eight quanta
       run round the edge of the array, one from each PE and in alternate directions, so every PE runs every op
       code of its row from every store entry, with random immediates and both registers. The second swaps the
       input and result banks, and the third takes the serpentine path through every vertical link. Result banks
       are closed by mask in every column or by the last flag of a PE write, and both registers of every PE are
       read back at the end
   * - stream
     - DATA with counts that are not a multiple of 4, extra beats, packets that end early, a header alone, words
       for banks with a PE writer, unknown packet types, CTRL with payload, the longest DATA packet, CLEAR, ignored
       input bits, random ``s_axis`` gaps
   * - scheduler
     - a producer and a consumer sharing the bank input of one PE with tight output room, a steered split with
       unbalanced quanta over 1,400 elements, a close after the data has been read, a closed queue still being read,
       a close while quanta are in flight. Then steered pairs in columns 0, 2 and 3 that the host drains while they
       are written, so that a PE write loses the port to a drain now and then, and the bottom lanes of columns 1 to
       3 reading banks that the host keeps writing
   * - switch
     - the two deadlock mappings of the design review (a newer ID on a bank input while an older one is on the west
       input, and a multiply followed by an ALU quantum on the same output), with interleaved data and random
       ``m_axis_tready``. Then a join at each of the 20 mesh inputs of the array: the input comes one hop from a
       PE that reads a bank and the other operand along the longest path the array allows, so the early tokens wait
       in a full buffer
   * - multiply
     - back-to-back multiplies into a PE still busy with an earlier subgraph, MAC into R0 and R1 followed at once by
       a subgraph that reads the register, MULH and MUL on all corner operands. Then in every top PE a MAC over
       three quanta followed by a reader of its register whose operand waits in the vertical buffer, so that the
       reader is held by the register hazard in the cycle after the last MAC issues
   * - bank_full
     - DATA past the room of a bank and into a closed bank, the drop counter and CLEAR, 4,352 drop cycles that
       carry the counter past bit 12, a word of two elements offered with one element of room, a status request
       answered after the drops, the full bank read out afterwards. Then room accounting in all 16 banks: each PE
       copies 470 elements into a bank that nothing reads, with ``wpq`` = 66 or 90 for 64 writes a quantum, so
       exactly seven quanta fit. Last, each PE in turn writes into a closed bank, and every element must be dropped
       and counted
   * - odd_count
     - 101 elements through a two-input subgraph and through a loopback bank (drains of 28, 28, 28 and 17), a
       multiply with an odd count, a packing register left open between packets, and open loopback banks holding
       56 and 28 elements: the first sends one packet of 28 and keeps 28, the second sends nothing, and the
       packets sent at their close carry ``last``
   * - core_reset
     - two core resets in mid-traffic, one on beat 6 of an inbound DATA packet with published packets held in the
       tile, which must finish while the core is in reset. Stores and registers must survive and descriptors must
       not. The payload beats of the cut packets read as CTRL START headers, so a rest that is not dropped shows
       as a running scheduler. A third core reset cuts a CONFIG packet that writes R0 of PE (0,0), PE (0,3) and
       PE (1,0) back to back, in the cycle in which the write to PE (1,0) reaches column 0. The two column 0
       writes must be applied and the write to PE (0,3), still two stages short of column 3, must be lost
   * - noc_reset
     - a NoC reset on beat 5 of a DATA packet to 13 banks, seven of which hold an odd-length packet and six of
       which have had no packet since their descriptor, with outbound packets queued; the abandoned packet must
       leave no trace and the stream may lose one stretch
   * - backpressure
     - a 3-tap filter streamed with 40 % ``s_axis`` gaps and 30 % ``m_axis_tready``, then ``m_axis_tready`` low for
       2,000 cycles. Then eight closed loopback streams drained at 25 % ``m_axis_tready`` with a status packet
       after each, so the outbound FIFO runs full from every read position. Last, two drain-order windows over all
       16 banks (counts of 0 to 200 elements, two closed banks), one at full ``m_axis`` rate and one at 25 %, each
       with a status request sent while ``noc_tx`` is full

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

On the frozen RTL (8574448), ``make sim`` at ``+period_ns=1`` gives the results below with the bench and cases of
the commit that added the drain-order windows and the tests for the mutants of ``--seed 2``. The 11 runs take about
10 s together on the shared machine. The cycle counts are the ``FIGURE cycles`` lines, which for the workload count
from the first DATA beat in to the last result beat out.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 42

   * - run
     - result
     - seconds
     - cycles
     - note
   * - workload
     - pass
     - 1.35
     - 8,395
     - ``FIGURE ops_per_cycle 6.208``, 52,120 ops
   * - config
     - pass
     - 1.64
     - 14,032
     -
   * - stream
     - pass
     - 0.22
     - 1,753
     -
   * - scheduler
     - pass
     - 1.71
     - 12,287
     -
   * - switch
     - pass
     - 1.43
     - 8,996
     -
   * - multiply
     - pass
     - 0.43
     - 4,103
     -
   * - bank_full
     - pass
     - 2.31
     - 22,842
     -
   * - odd_count
     - pass
     - 0.19
     - 1,332
     -
   * - core_reset
     - pass
     - 0.17
     - 3,396
     - with the third reset, ``make sim`` at 0d87aa4 (3,093 cycles and 0.50 s before it)
   * - noc_reset
     - pass
     - 0.33
     - 2,787
     -
   * - backpressure
     - pass
     - 1.43
     - 16,322
     -

Mutants and coverage
--------------------

The bench is graded by the sign-off mutants and coverage checks. Both checks have been part of CI since the RTL freeze
(8574448). The figures below come from the commands below, run on the tree of 0d87aa4, which added the third reset
of ``core_reset`` (frozen RTL). The two mutants runs took 444 s and 390 s on 2 jobs.

.. code-block:: sh

   signoff run signoff/cgra_tile.toml --only design,bench,mutants -j 2 --out <scratch>/so_mut
   signoff run signoff/cgra_tile.toml --only mutants --seed 2 -j 2 --out <scratch>/so_mut2

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 20 40 40

   * - draw
     - all modules (26 of 30 needed)
     - control logic (14 of 20 needed)
   * - default
     - 28 (27 before the third reset of ``core_reset``, 26 before the drain-order windows)
     - 18
   * - ``--seed 2``
     - 27, and 2 more proved equivalent (26 before the tests for this draw)
     - 19 (14 before the tests for this draw)

The sweeps in ``config`` catch store bits and op decode of single PEs, the register read-back catches stray register
writes, the joins in ``switch`` catch buffer counts, ``bank_full`` catches room accounting, the full outbound FIFO in
``backpressure`` catches a Gray pointer bit, and the banks opened just before the resets in ``noc_reset`` catch the
reset of the committed packing flag. The drain-order windows of ``backpressure`` catch ``follow`` in ``out_engine``
held at 1. Of the survivors of ``--seed 2`` before this revision, the steered pairs of ``scheduler`` catch a stuck
element bit of bank 11's write buffer and the missing write register hold of bank 0, its bottom lanes under host
writes catch ``rd_ack`` held at 1 in column 2, the MAC and reader in every top PE of ``multiply`` catch the inverted
register term of PE (0,3)'s hazard, the PE writes into closed banks of ``bank_full`` catch ``!closed`` held at 1 in
bank 8, and the check that ``s_axis_tready`` stays low for three edges after a reset catches the NoC reset lost from
``noc_rx``'s ready register (which only made the port rise one cycle early). The third reset of ``core_reset``
catches the ``cfg_bus`` write strobe that loses its core reset, which let a CONFIG write still on the strip bus land
after a core reset while the interface left that outcome open. On a scratch copy of the RTL with that reset removed
by hand, ``core_reset`` fails with "bank 13 element 3: got 0x0b10 last 0, expected 0x0310 last 0" and the other ten
runs pass.

Every survivor below counts as not caught. Sign-off proved none of them equivalent, and the table gives how each of
its proofs ended. "Frame limit" means a bounded proof that found no difference before its limit of 8 frames, and
"time limit" one that was stopped with no verdict at all. The last column is our own reading of the RTL, which no proof backs.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 34 20 34

   * - draw
     - mutant
     - sign-off's proof
     - why no run catches it
   * - both
     - ``bank_ctrl`` read hazard compare (``write_address == head``), a bit inverted or the compare stuck at 1
       (banks 10, 8 and 12)
     - did not finish (frame limit)
     - A pair leaves the write register within two cycles, long before a grant or drain command that covers it
       reaches the bank, so the interlock only costs or saves cycles. The interface leaves that timing free
   * - default
     - ``col_port`` lane 1 of column 0, ``match[3]`` stuck at 1 in the bank select
     - did not finish (time limit)
     - The select is used only when a bank matches, and a lower bank then overrides it
   * - default
     - ``bank_ctrl`` bank 4, ``sram_write`` reset value
     - a difference found, and the check that it stays on the pins of an idle SRAM did not finish (time limit)
     - Changes SRAM pins only while ``ce`` is low
   * - default
     - ``bank_ctrl`` bank 11, ``buffer_head_valid`` stuck at 1
     - did not finish (frame limit)
     - An empty write buffer head is a cleared entry with no element, ``eoq`` or ``last``, and popping it has no
       effect
   * - seed 2
     - ``bank_ctrl`` bank 13 port priority (``host_writer`` stuck at 1 in the write grant)
     - did not finish (frame limit)
     - Cycles only: a PE write then always wins the port, and the read follows a cycle later
   * - seed 2
     - ``col_port`` ``lane_clear`` stuck at 1 in column 2
     - did not finish (frame limit)
     - Lets a grant through with one more quantum not yet injected, which only moves grants in time

``signoff run signoff/cgra_tile.toml --only bench,mutants,coverage -j 4`` on the checkout at the B0 commit gave
SIGNOFF PARTIAL with all three checks passing: 11 of 11 runs, ``bench_ops_per_cycle`` 6.208, mutants 27 of 30 and
18 of 20 (the default draw before the third reset of ``core_reset``). Coverage is 99.52 % of lines (1,037 of 1,042)
and 99.02 % of branches (403 of 407), with no exclusion, and ``--only coverage`` at 0d87aa4 gives the same figures.
What is not reached:

* ``cgra_column``, drain word from the upper half of a word (``rsp_offset``). A drain starts at an even element,
  because an open queue is drained in packets of 28 and only the final drain of a closed queue is odd.
* ``pe``, ``wreg`` = 3 mapped to 0. An entry with ``wreg`` = 3 is outside the interface contract, so the bench never
  writes one.
* ``pe_mul``, the default arm of the result select. The PE issues only MUL, MULH and MAC.
* ``pkt_decode``, the default arm of the state machine. No input leads to an unused state code.

Stepping B0
-----------

B0 is checked by the same bench on a patched copy of the tree. Besides the RTL change, ``eco/b0.patch`` changes the
bench and the case generator:

* The bench compares the B0 sticky flag in every status check that sends one request (polled checks leave it out)
  unless ``+stepping=a0`` is given.
* A status check may be marked "either": the flag and the drop counter of that packet are not compared, and its flag
  and counter are kept. The next check, marked "complement", must then have the opposite flag and a drop counter one
  above the kept one, or equal to it when the kept flag was set. This holds when exactly one drop cycle falls near
  the read of the flag.
* A status request can be sent without waiting, and its packet compared later, so that traffic can follow the
  request.
* The generator builds every run with the B0 model (``Tile("b0")``) and adds one run, ``keep_sticky``, in two
  parts. The locked limits allow twelve bench runs, so the two B0 parts share one run and every A0 run stays.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - keep_sticky, first part
     - PE(0,0) serves subgraphs 0, 1 and 2 from banks 0, 2 and 3 into bank 1, so the order of their quanta shows in
       one result stream. First, with subgraph 1 current, all three are ready at START: subgraph 1 keeps the array
       for its three quanta while the lower-numbered subgraph 0 is ready, then stops being ready at a boundary, and
       the lowest ready subgraph (0, not 2) follows. Second, with subgraph 2 current and ready for one quantum, it
       becomes not ready as that quantum is granted, subgraph 0 takes over and keeps the array for its three
       quanta although subgraph 2 gets new data meanwhile. Status checks compare the current ID
   * - keep_sticky, second part
     - a DATA word dropped at a full bank sets the flag and the status packet that reports it clears it, a word
       dropped at a closed bank, a word that only one bank of its mask drops, CLEAR with the flag set, a NoC reset
       alone (flag kept) and a core reset alone (flag cleared), each with a packet in the first cycle after the
       reset. Then 24 status requests, each followed after 0 to 23 ``clk_noc`` cycles by one word for a full bank,
       with an "either" check of that packet and a "complement" check of the next

``make sim-b0`` (``mk/b0_sim.mk``) copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to ``$(BUILD)/b0/sim/src``,
applies the patch with ``patch -p1 --fuzz=0`` and stops if it does not apply, writes every case again with the
patched generator, names the A0 runs whose case files B0 changes, and runs the 11 A0 runs and the B0 run with
the rules of ``mk/sim.mk``. The B0 model changes only ``config``, whose sweeps grant several ready subgraphs from one
STOP, so its cases hold the B0 grant order. ``make sim-b0-netlist`` builds the same bench on the B0 netlist
``$(BUILD)/b0/1_synth.v`` and runs the same 12 runs from a random start of every flop and memory. Its cell models are
the kit's combinational models without their UDP tables and timing blocks, renamed to LVT, and
``tb/asap7_seq_models.v`` for the flops and the clock gate, because Verilator cannot read the kit's UDP tables.

``make sim-b0 BUILD=<scratch folder>`` on the frozen RTL and the patch of this revision passes all 12 runs (43 s). The
cycle counts differ from A0 where several subgraphs are ready at one decision.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 40

   * - run
     - result
     - cycles on B0
     - cycles on A0
     - note
   * - workload
     - pass
     - 8,395
     - 8,395
     - ``FIGURE ops_per_cycle 6.208``, as on A0
   * - config
     - pass
     - 14,022
     - 14,032
     - cases written with the B0 grant order
   * - stream
     - pass
     - 1,753
     - 1,753
     -
   * - scheduler
     - pass
     - 12,412
     - 12,287
     -
   * - switch
     - pass
     - 8,999
     - 8,996
     -
   * - multiply
     - pass
     - 4,103
     - 4,103
     -
   * - bank_full
     - pass
     - 23,366
     - 22,842
     -
   * - odd_count
     - pass
     - 1,332
     - 1,332
     -
   * - core_reset
     - pass
     - 3,396
     - 3,396
     - with the third reset, ``make sim-b0`` at 0d87aa4 (3,093 on both before it)
   * - noc_reset
     - pass
     - 2,787
     - 2,787
     -
   * - backpressure
     - pass
     - 16,322
     - 16,322
     -
   * - keep_sticky
     - pass
     - 9,956
     -
     -

The B0 checks fail on the A0 RTL where A0 differs. These probes ran while the two parts were still two runs, ``keep``
and ``sticky``. With the patched bench and cases built against the A0 RTL in a scratch copy, ``keep`` fails at element 64 of bank 1 (A0 grants subgraph 0 first), ``sticky`` at its second status
check (flag 0 after a drop) and ``config`` at element 150 of bank 1 (A0 grant order). A probe of ``out_engine``,
compiled only into a scratch copy, showed that 2 of the 24 drops of the sweep are counted in the very cycle in which
beat 6 reads the flag, so the same-cycle rule is exercised. With the flag's update changed in a scratch copy so that
the read clears a drop of the same cycle, ``sticky`` fails at status check 25, the "complement" check after such a
drop.

``make sim-b0-netlist B0_SIM_NETLIST=<netlist>`` on a B0 netlist synthesized in a scratch folder with
``flow/scripts/synth.tcl`` from the patched RTL passed all runs of that revision (the two B0 parts then as two runs) with the same cycle counts as the B0 RTL and
``FIGURE ops_per_cycle 6.208``. The build takes about 5 minutes and the runs 30 s.
The same rule on the A0 netlist of route_02 (``B0_SIM_RUNS="keep sticky"``) fails both B0 runs, at the same places as
the A0 RTL. In a scratch copy with one context line of the bench hunk changed, ``make sim-b0-src`` stops with
"eco/b0.patch does not apply cleanly".

Open points
-----------

* The order of drain packets across banks and the place of a status packet are compared only inside the two
  windows of ``backpressure``, where every element is committed before the drains are decided. Outside them, where
  the eligibility of a bank at a decision depends on timing, only each bank's own stream is compared.
* A core reset on the strip bus is run at one place only: the third reset of ``core_reset``, which cuts writes to
  R0. The window in which that case gives its expected results is about two ``clk_core`` cycles wide, and the
  reset was placed in it with a probe of ``pkt_decode`` and ``cfg_bus`` compiled into a scratch copy of the bench.
  In that copy the case failed with the reset moved a cycle out of the window on either side, and passed with 0
  to 11, 13 and 17 ``clk_noc`` cycles of idle inserted before the cut packet, which moves the phase of the two
  clocks through a whole cycle. ``signoff run --only gatesim -j 2`` at b858c98 on route_11's synthesized and final
  netlists passed every run, ``core_reset`` included, from all four starts (22 of 22 items, 196 s).
  Writes to the configuration stores, DESC, CLOSE and DATA writes, and CTRL strobes on the bus at a core reset are
  not run. A STATUS request lost to a core reset cannot be run, because the bench stops on a reset with a request
  in flight. CONFIG writes that finish their way along the bus during a NoC reset are stated in the interface and
  not run.
* The busy-cycle counter is checked only against bounds, because its value depends on timing.
* The ready vector is 0 in every settled status packet, so it is checked only at 0. The current ID is checked in the
  runs that grant one subgraph at a time and masked in the others.
* Internal invariants (no write to a full buffer, bank-read latency, the bank read hazard) cannot be seen at the
  ports. They are left to assertions in the RTL and show here only as wrong or missing data or lost cycles.
* The A0 bench has been run on the RTL only, outside the sign-off gate-level check. The B0 runs are not in
  ``design.json``, so the A0 sign-off does not run them, and their place in the B0 sign-off configuration is open.
* The keep rule is checked where readiness at every decision is fixed by data loaded before START or by data that
  can only come later. A case in which the current subgraph becomes not ready and ready again between two decisions
  depends on the cycle of the decision and is not run.
* A NoC reset that destroys a status packet after its beat 6 cleared the sticky flag is stated in the interface
  document and not run.
