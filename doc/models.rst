Protocol models
===============

Two protocols carry the ordering rules of the tile. Grant order makes every PE, col_port lane and mesh link handle
quanta in the order the scheduler granted them. The bank protocol of counts, reservations and grants decides when a
subgraph may run and how much data and room it holds. Both were model-checked in Murphi before their RTL was
written. Each model steps one clock cycle per rule, with the registers and stalls of the design and no others, and
keeps each rule that the design review replaced behind a constant, so that the old rule can be seen to fail.

``make model`` translates ``proto/grant_order.m`` and ``proto/queue_grant.m`` with rumur, compiles the C with
``-O2 -mcx16`` and runs each verifier on 4 threads with a limit of 300 s. It fails on an error, a deadlock, a cover
that is not reached, or a verifier that does not finish. ``make model-old`` builds one variant per old rule under
``build/model/`` and passes only if every variant stops with its own expected error. The rules are in
``mk/model.mk``. Neither target runs in CI.

Grant-order model
-----------------

The model holds three PEs fed by three col_port lanes in two columns: PE 0 is the top PE of column 0, PE 1 the top PE
of column 1 and PE 2 the bottom PE of column 1. Lane l feeds the bank input of PE l. PE 0 east drives PE 1 west, PE 1
vertical drives PE 2 vertical, and the bank outputs of PE 1 and PE 2 go to two bank sinks. Three subgraph IDs use the
PEs differently:

==== ======================== ======================================= ===========================
ID   PE 0                     PE 1                                    PE 2
==== ======================== ======================================= ===========================
0    MUL bank x imm to east   ADD west + bank to vertical             ADD vertical + bank to bank
1    PASS bank to east        ADD west + R0 to vertical and bank      PASS vertical to bank
2    unused (en = 0)          MAC R0 += bank x bank, no output        PASS bank to bank
==== ======================== ======================================= ===========================

ID 0 is the overtaking case of the design review: products of an old ID leave the multiplier of PE 0 while tokens of
a new ID wait at the bank input of PE 1. ID 1 after ID 0 puts an ALU firing behind a multiply on one output, and
ID 1 after ID 2 puts an R0 reader behind a MAC.

In every cycle the scheduler may grant any ID that credit allows (room for two more grants in every queue and at
most one quantum not fully injected per lane), each lane may or may not have its next element, and each bank sink may
or may not take a write. A quantum is 2 tokens per lane, grant queues hold 4 IDs, input buffers hold 2 tokens with
registered ready, and the multiplier is the two-stage valid/ready pipeline. A token carries its ID, its position in
the quantum and eoq. Position stands for the data value, and R0 is represented by the parity of MACs issued and MACs
written.

========== ==============================================================================================
check      rule in the model
========== ==============================================================================================
order      A token written into a PE input must belong to the oldest queued grant whose entry reads that
           input and has not yet had its eoq there, at the next position. A token that no queued grant
           expects is an error.
overflow   No input buffer is written while full, no buffer gets two writes in one cycle, no grant
           queue overflows.
data       A firing joins tokens of one position only. An R0 read sees every MAC issued before it.
deadlock   Stuttering deadlock detection, and a liveness property: from every reachable state the array
           can drain (every queue, buffer and multiply stage empty).
========== ==============================================================================================

Five covers must be reached: an ALU firing held behind a multiply result, an R0 reader held behind a MAC, a multiply
result held by a full receiver, two quanta in one input buffer, and a new quantum waiting at one input of PE 1 while
the old one finishes at the other.

The model leaves out the banks behind the lanes (an element is there or not by free choice), the pair FIFO and read
latency of col_port, steered writes, R1, immediates and real data values, and the column 0 and column 3 tie-offs.
The bank sinks do not check order, because each is written by one PE in its own firing order.

Queue and grant model
---------------------

The model holds one column: the top col_port lane, the top PE and four banks. Subgraph 0 (producer) reads bank 0,
which the host fills, and writes each result steered to bank 2 or bank 3. Subgraph 1 (consumer) reads bank 2 and
writes bank 1. Banks 0 and 2 are both read by the top lane into the single bank input of the top PE, so the two
subgraphs share it. The host drains banks 1 and 3. The sizes are scaled down and the timing is not:

================================ ========= =========
quantity                         design    model
================================ ========= =========
queue size (elements)            512       8
quantum (elements)               64        2
open-queue floor for has_data    65        3
thr, wpq                         any       2, 2
drain size (elements)            28        2
host elements per stream         any       9
grant queue depth                4         4
status and credit to scheduler   2 cycles  2 cycles
grant to column                  2 cycles  2 cycles
================================ ========= =========

Status and credit pass the bank (or column) register and a mid-strip register, and the scheduler loads its ready
register from them. A grant passes the scheduler register, a mid-strip register and the column register, and the
banks, lane and PE apply it in the cycle the column register holds it. In every cycle the host may send one DATA
element to bank 0 or close it, the lane may be kept off the bank port, the injected element may steer either way,
and the host may drain bank 1 or bank 3 when the drain rule allows. The scheduler itself is fixed: the lowest ready
subgraph, once WAIT cycles have passed and credit allows. When a stream has ended, the model rewrites the
descriptors and starts again.

========================= =========================================================================================
check                     rule in the model
========================= =========================================================================================
overflow                  No write beyond 8 elements, count plus room reservation never above 8, data reservation
                          never above count, no grant queue overflow, no PE write beyond wpq in a quantum.
reservations              No reservation goes negative, and when the array is idle every reservation is zero.
no empty grant            A grant always finds at least one unreserved element in each input bank.
last                      A PE-read queue that has held data is never empty when it closes, and from every state
                          the stream can end with last delivered by every queue that held data at its close.
message                   The head token at the PE bank input always belongs to the active grant.
deadlock                  Stuttering deadlock detection, and the liveness property above.
========================= =========================================================================================

Eight covers must be reached, among them a steered eoq ending a quantum at a bank that got no element of it, an open
queue closed with one unreserved element, a closed queue granted a short quantum, a DATA element dropped at a full
queue, both subgraphs queued at the shared bank input, and a grant held back by credit alone.

The model leaves out the pair packing and half-pair write, the SRAM read latency and pair FIFO (an element leaves
the queue and its reservation when the lane reads it), multi-element DATA packets and their commit at tlast, START
and STOP (the scheduler always runs), the bottom lane and the other columns, drain round-robin and status packets.
The host follows no credit rule, so drops happen.

Stepping B0
-----------

The keep rule of B0 changes only which ready subgraph the scheduler grants. The grant-order model already lets the
scheduler grant any ID that credit allows, so its results cover B0 as they are. The queue and grant model fixes the
A0 choice (the lowest ready subgraph). The B0 choice is made among the same ready subgraphs under the same credit and
wait rules, so we expect its checks to hold for B0 too, but no B0 variant of that model has been run. The sticky drop
flag is outside both models.

Results
-------

Figures are from one run of ``make model`` and then ``make model-old`` with rumur v2025.02.02 on 4 threads. Most of
the time goes into the liveness proof. The variants stop at their first error, and the trace found and the states
explored before it can differ from run to run, because the search runs on 4 threads.

============== ========= ============= ====== ========
model          states    rules fired   time   result
============== ========= ============= ====== ========
grant_order    27,057    1,255,104     79 s   no error
queue_grant    181,785   4,640,592     144 s  no error
============== ========= ============= ====== ========

=================================== ===================================================== ================
variant                             error                                                 states explored
=================================== ===================================================== ================
grant_order, OLD_MUL_HAZARD         token out of grant order                              6,090
grant_order, OLD_MUL_PIPE           input buffer written while full                       12,294
grant_order, OLD_MAC_HAZARD         R0 read before an earlier MAC wrote it                8,172
queue_grant, OLD_STEER_EOQ          invariant "reservations released when idle"           435
queue_grant, OLD_OPEN_THRESHOLD     invariant "queue with data is not empty at close"     813
queue_grant, OLD_CLOSED_HAS_DATA    grant to a subgraph whose input has no token          8,213
queue_grant, WAIT = 5               grant to a subgraph whose input has no token          8,461
=================================== ===================================================== ================

Decisions for the specification
-------------------------------

Writing the models forced the following rules. They belong in the specification.

1. A token written into a PE input belongs to the oldest grant in that PE's queue whose entry reads the input and
   whose eoq has not yet arrived there, and it is the next token of that quantum. A lane skips a grant that does not
   use it in one cycle, as a PE retires an unused entry.
2. Ready of an input buffer is a register loaded with "count after this cycle is below 2". It gives no credit for a
   token leaving in the same cycle.
3. Every output of a multiply firing leaves from the second stage, all in one cycle. The eoq firing of a multiply
   quantum retires the grant when it issues, so the next quantum can fire in the next cycle, held only by the two
   hazards (a result of the pipeline for an output it writes, a MAC in flight to a register it reads or writes).
4. Grant decisions must be at least 7 cycles apart, that is 6 cycles without a decision after each grant. With
   decisions 6 cycles apart, a closed queue holding one element gets a second grant of 0 elements. This follows from
   the register chain above (3 registers from bank state to the ready register, 3 from the decision to the column).
   Each register added to either path adds one cycle to the wait.
5. The column credit travels with the status bits through the same two registers into the scheduler.
6. An output bank keeps, for its writer, the number of quanta outstanding and the writes used by the oldest one. A
   write releases one element of room. The eoq releases wpq minus the writes used and moves on to the next quantum.
   Each bank of a steered pair counts its own writes, and a quantum that writes more than wpq elements to one bank
   is a mapping error.
7. The lane sets last on the read that leaves a closed queue with count 0. This is safe because an open queue that
   has held data always keeps one unreserved element, so its final element can never be read before the close.
8. A queue that is empty when it closes delivers no last. Two cases are reachable. A PE-read bank that got no element
   before its writer's steered last is never granted again, so the consumer subgraph never runs and its own output
   queues never close. A host-read bank drained to zero while open and then closed by a steered last sends no DATA
   packet with last. In both cases the host learns that the stream ended from the status packet (closed = 1,
   count = 0).
9. With room reserved at every grant, a PE write never meets a full queue. The model asserts this, so the wait of a
   PE bank write at a full queue can only be reached with a wrong mapping.

Counterexamples and testbench cases
-----------------------------------

Each counterexample becomes a case in the testbench run named below. The trace summaries are also in the comment
block at the top of each model.

======================= ====================================================== ===========================================
variant                 trace                                                  testbench case
======================= ====================================================== ===========================================
OLD_MUL_HAZARD          ID 0 then ID 1 granted. PE 0 has the ID 0 eoq product  ``switch``: a MUL quantum followed by an
                        in stage 1 and stage 2 empty, so the ID 1 PASS fires   ALU quantum on one top-PE output, results
                        and its token reaches PE 1 ahead of that product.      checked in grant order.
OLD_MUL_PIPE            PE 1 waits on a busy bank with one token in its west   ``multiply``: back-to-back MULs into a
                        buffer. Two multiplies issue while it shows ready, and consumer held by m_axis backpressure, all
                        the second product lands on a full buffer.             results present and in order.
OLD_MAC_HAZARD          ID 2 then ID 1 granted. The ID 1 ADD reads R0 while    ``multiply``: a MAC quantum into R0 and at
                        the second MAC is still in stage 1.                    once a quantum that reads R0, value checked.
OLD_STEER_EOQ           All results of a quantum steer to bank 3, so bank 2    ``scheduler``: a producer that steers a
                        keeps its room reservation when the array is idle.     whole quantum one way, status has_room on
                                                                               both banks afterwards, and later quanta run.
OLD_OPEN_THRESHOLD      2 elements (64 at full size) are reserved and read     ``scheduler``: thr = 64, exactly 64
                        while open, then the host closes the empty queue.      elements, CTRL CLOSE after a pause, all 64
                                                                               results arrive with last on the final one.
OLD_CLOSED_HAS_DATA     Closed bank, every element reserved. While the lane    ``scheduler``: a closed bank with 1 element
                        waits for the port, count stays above 0 and the next   and a closed bank with 65, exactly the
                        grant gets 0 elements.                                 expected results, busy-cycle counter
                                                                               stops.
WAIT = 5                A grant takes the last elements of a closed bank. The  ``scheduler``: same case as above, with the
                        next decision reads a ready register loaded before     inputs closed before the first grant.
                        that reservation reached it.
rule 8                  A steered producer sends every element to one bank.    ``scheduler``: status shows the other bank
                                                                               closed with count 0, and no DATA packet
                                                                               with last comes from it.
======================= ====================================================== ===========================================
