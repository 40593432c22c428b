=====================================
Qinghai-CGRA tile specification
=====================================

The tile ``cgra_tile`` is a dataflow array of eight 16-bit processing elements (PEs) in two rows of four columns,
set between a north and a south row of SRAM banks. A kernel arrives from the compiler split into at most eight
subgraphs. Every token on the mesh carries the 3-bit ID of its subgraph, and each PE selects its configuration
entry by that ID. A scheduler grants the array to one ready subgraph at a time, in quanta of 64 tokens. Every PE
and every bank read port works through the quanta in grant order. The tokens of an old and a new subgraph follow one
another with no bubble and cannot overtake. Data and configuration arrive on a 64-bit AXI4-Stream at the west
end of the strip, and results and status leave at the east end, both on the NoC clock.

The scheme follows "Control-flow-decoupled dynamic scheduling for reconfigurable arrays", section 2.2 (the subgraph
scheduler) and section 2.3 (the PE that switches configuration). In that paper a PE switches when it sees a new ID
at its input. We switch on the grant instead, because a PE that switches on the first new ID it sees can let a new
token overtake old ones and deadlock the array (finding 1 in "Design review", section "First review").

The tile is one of 32 in a signal-processing and linear-algebra accelerator. It is closed on ASAP7 at 1.0 GHz at
SS (0.63 V, 100 C). Ports, packet formats and every rule that a testbench needs are given in "Qinghai-CGRA tile
interface". This document gives the design and the reasons behind it.


Data flow
=========

Inbound beats enter ``noc_rx`` at the west pins and cross into the core clock through an asynchronous FIFO.
``pkt_decode`` splits the packets. Configuration entries, local register values and descriptors go out on
``cfg_bus``, a registered bus along the strip with one stage per column. DATA words go to every bank named in the
packet's bank mask, at most one word every other core cycle, which is one element per cycle. When a subgraph is
ready, the scheduler grants it, and each column's ``col_port`` reads that subgraph's input banks and injects 64
tokens into the PE bank inputs. Tokens then move from PE to PE over the mesh, and PEs write results into banks of
their own column. ``out_engine`` drains the banks that the host reads into outbound packets, which ``noc_tx`` carries
back into the NoC clock and out at the east pins.

An example makes this concrete. We compute ``y[i] = MULH(x[i], h) + z[i]`` in column 0, with ``x`` in bank 0,
``z`` in bank 2 and ``y`` in bank 1.

1. The host writes three bank descriptors. Bank 0 has writer host and reader top PE. Bank 2 has writer host and
   reader bottom PE. Bank 1 has writer bottom PE and reader host, with 64 writes per quantum.
2. It writes store entry 0 of PE(0,0) (MULH of the bank input by the immediate ``h``, result to the vertical output)
   and entry 0 of PE(1,0) (ADD of the vertical input and the bank input, result to bank 1). Entry 0 of the other six
   PEs has ``en`` = 0.
3. It writes subgraph descriptor 0 (input mask banks 0 and 2, output mask bank 1, valid), sends CTRL START, and
   streams ``x`` into bank 0 and ``z`` into bank 2 in DATA packets.
4. Once both input banks hold at least 65 unreserved elements and bank 1 has 64 free and unreserved elements, the
   scheduler grants subgraph 0. Banks 0 and 2 each reserve 64 elements of data and bank 1 reserves 64 elements of
   room.
5. The top lane of ``col_port`` reads 64 elements of bank 0 into PE(0,0), and the bottom lane reads 64 elements of
   bank 2 into PE(1,0). The 64th token of each carries ``eoq``.
6. PE(0,0) issues a MULH whenever its bank input holds a token. Two cycles later the product lands in the vertical
   input buffer of PE(1,0), which fires an ADD when both its vertical and bank inputs hold a token with ID 0. The
   firing that takes the two ``eoq`` tokens ends the quantum at PE(1,0) and hands ``eoq`` to bank 1, which then
   releases whatever is left of its room reservation.
7. ``out_engine`` drains bank 1 in packets of 28 elements.

The column runs one element per cycle here, which is 2 operations per cycle. The other six PEs have ``en`` = 0 in
entry 0 and retire each grant in one cycle.

Switching needs no idle cycle. Suppose subgraphs 0 and 1 both use PE(0,0) and the scheduler has granted 0, 1, 0.
The PE's grant queue holds the three IDs. While the quantum of ID 0 runs, the PE already holds entry 1 in its
active-entry register for the next quantum. In the cycle after the firing that consumes ``eoq`` of ID 0, the first
token of ID 1 can fire.


Units
=====

The cell counts below are the plan's estimates. The synthesized tile came out at about twice their sum, and the
measured figures are in "First synthesis" below.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 50 10

   * - unit (instance)
     - count
     - clock
     - function
     - est. cells
   * - ``noc_rx`` (``u_noc_rx``)
     - 1
     - noc, core
     - register slice at the west pins, asynchronous FIFO of 8 x 65 bits (data and ``tlast``)
     - 1,300
   * - ``pkt_decode`` (``u_pkt_decode``)
     - 1
     - core
     - splits CONFIG, DESC, DATA and CTRL packets, packs DATA words for the banks
     - 900
   * - ``cfg_bus`` (``u_cfg_bus``)
     - 1
     - core
     - registered configuration and DATA bus along the strip, one stage per column
     - 400
   * - ``pe`` (``u_pe_top``, ``u_pe_bot``)
     - 8
     - core
     - four 2-entry input buffers, local registers R0 and R1, 8-entry configuration store, active-entry register,
       grant queue of 4, ALU
     - 2,600
   * - ``pe_mul`` (``u_mul`` in each top PE)
     - 4
     - core
     - 16 x 16 multiplier in two valid/ready stages (MUL, MULH, MAC)
     - 2,000
   * - ``bank_ctrl`` (``g_bank[k].u_bank``)
     - 16
     - core
     - queue positions, packing register pair, port arbitration, room quanta, two drain command slots, status
       bits, SRAM wrapper ``sram_256x32``
     - 700
   * - ``col_port`` (``u_col_port``)
     - 4
     - core
     - two lanes (top and bottom PE), each with a grant queue and a pair FIFO of 4, injects quanta in grant order
     - 900
   * - ``scheduler`` (``u_scheduler``)
     - 1
     - core
     - readiness, fixed-priority choice per quantum, grant bus, credits
     - 1,800
   * - ``out_engine`` (``u_out_engine``)
     - 1
     - core
     - drain and status packets with up to two drain commands outstanding, op, busy-cycle and drop counters
     - 1,200
   * - ``noc_tx`` (``u_noc_tx``)
     - 1
     - core, noc
     - asynchronous FIFO of 16 x 65 bits (two whole packets) that publishes whole packets, register slice at the
       east pins
     - 1,300

The estimates add up to about 50,500 cells. Each column (``g_col[c].u_column``, module ``cgra_column``) holds its
``col_port``, its two PEs and its four banks. Four reset synchronizers sit at the top level.

The array size is set by the number of columns. Each column gives 2 operations per cycle, and 4 columns give a peak
of 8. The specification accepts 4 or 5 columns. Because banks per column are fixed at 4, only 4 columns give the 16
macros that the tile calls for, and that is the size we build. ``COLS`` stays 4 after the first synthesis too. The
cell count is well over the plan, but the columns are not the cause. The tile has more than 14,000 flops where the
plan assumed 9,000, and ASAP7 flops have no enable and only a QN output, so each enabled register bit adds a mux and
often an inverter. Five columns would need 20 macros and still not reduce the flops per column.


Tokens and the PE firing rule
=============================

A token is ``data[15:0]``, ``id[2:0]``, ``eoq`` (the last token of its quantum on this link) and ``last`` (the last
token of the stream). Links carry ``valid`` forward and ``ready`` back. A PE has four inputs (bank, vertical
neighbour, west, east) and the same four outputs. Each input is a 2-entry buffer whose ``ready`` is a register
loaded with "the count after this cycle is below 2". It gives no credit for a token that leaves in the same cycle,
and no handshake path therefore crosses from one PE into the next. Column 0 has no west link and column 3 no east
link.

The PE fires when all of the following hold:

- every input that the active entry reads holds a head token whose ID is the active ID,
- every output that the entry writes can accept a token,
- no hazard holds (see "Multiply pipeline and hazards").

A firing takes one token from each input it reads. An input used for both operands gives a single token. It puts
one token on each selected output, with the active ID, ``eoq`` set to the AND of the consumed ``eoq`` bits and
``last`` set to their OR. The firing that consumes ``eoq`` ends the quantum at this PE. An ALU result is in the
receiving buffer in the next cycle, which is the one-cycle hop that the compiler assumes. A bank write leaves the PE
through a one-entry output register, so the element, its room release and its ``eoq`` reach the bank one cycle after
the firing. The compiler does not see this cycle, because data written to a bank reach a reader only through a
later grant.

An output carries either the result or operand A. Forwarding operand A lets one stream pass along a row while each PE
uses it, so a FIR can feed four multipliers from one bank. A FIR fed this way runs at about 0.7 elements a cycle (512
preloaded elements in 720 busy cycles, ``scripts/fir_forward_probe.py``): every output of a multiply firing, operand A
included, leaves stage 2, so the samples move two cycles a hop along the top row while the partial sums below move one
cycle a hop. Each partial sum then waits a cycle in the next adder's west buffer, and a 2-entry buffer whose ready
gives no credit for a leaving token drops ready every other cycle. The sustained workload (see "Drains") feeds each
multiplier from its own bank instead. Each firing of an enabled entry is one operation, and the op counter counts
them.

The local registers R0 and R1 are shared by all IDs, and the compiler assigns them. They are written by a firing
(field ``wreg``, with either the result or operand B as the value) and by CONFIG packets. Section "Where requests
meet" of "Qinghai-CGRA tile interface" gives the outcome of a CONFIG write that meets a firing's write. Output code 3
and ``wreg`` code 3 select nothing, and a MAC with ``wreg`` = 0 writes no register and gives the low 16 bits of the
product. The interface leaves these three cases open, and the compiler does not use them.


Grant order and the mapping contract
====================================

The grant bus reaches every bank, ``col_port`` and PE two cycles after it leaves the scheduler, with equal latency
in every column. Each PE keeps a queue of 4 granted IDs and works on one quantum at a time. The entry of the grant
at the head of the queue is loaded into the active-entry register ahead of time, either when that grant becomes the
head or in the cycle of the previous quantum's ``eoq`` firing. An entry with ``en`` = 0 retires its grant in one
cycle. Each ``col_port`` lane keeps its own grant queue, finds for each grant the bank of its column that is in the
input mask and has this lane as reader, and injects that quantum's tokens. A lane with no such bank skips the grant
in one cycle. If two banks of the column match, which breaks the mapping contract, the lane takes the lower ``k``.

A token written into a PE input belongs to the oldest grant in that PE's queue whose entry reads the input and
whose ``eoq`` has not yet arrived there. The protocol models check this rule ("Protocol models", section
"Decisions for the specification").

Every link therefore carries quanta in grant order, and a PE only ever waits on tokens that come before every later
quantum's tokens. Switching can neither deadlock nor reorder. The firing cycle itself sees only registered valid,
ready and entry bits, which keeps the ID lookup out of the one-cycle hop.

This holds only for mappings that keep the following contract. The compiler guarantees it, and the hardware does
not check it.

- Within a subgraph, every firing takes one token from each input its entry reads and gives one token on each
  output it writes. A data-dependent choice happens only at a bank write (a steered write picks one bank of a pair).
- All input banks of a subgraph close with equal counts. Every quantum then takes the same number of tokens from
  each.
- Each ``col_port`` lane reads at most one bank per subgraph.
- Every bank has one writer and one reader, set by its descriptor. A PE writes only banks of its own column that
  name it as writer.
- The writes per quantum (``wpq``) of an output bank are at least the writes that one quantum of the subgraph makes
  into it.
- An entry with ``en`` = 1 reads at least one input. Multiply operations are placed in the top row only. The west
  output of column 0 and the east output of column 3 are never selected. The hardware treats an entry that reads
  no input or holds a multiply in the bottom row as ``en`` = 0, and drops a token sent to a missing link.
- A MAC entry names its accumulator in ``wreg``.
- A quantum writes at most ``wpq`` elements into each output bank. Each bank of a steered pair counts its own
  writes.
- For a bank that a PE writes and a PE reads, max(``thr``, 65) + ``wpq`` is at most 513.


Multiply pipeline and hazards
=============================

Each top-row PE holds a 16 x 16 multiplier in two stages with valid and ready. A multiply issues only when the first
stage can advance, and its result leaves the second stage only when every receiver has room. Without this, two
multiplies issued back to back against a registered ready of 1 would both land in a buffer that has room for one.
MUL gives the low 16 bits of the product, MULH gives bits [30:15] (Q15), and MAC adds the low 16 bits of the product
to the named local register and writes the sum back. The MAC reads its accumulator in the last stage, and MACs back
to back into one register do not wait on each other. Stage 1 forms the radix-4 Booth partial products and reduces
them with four carry-save levels to a sum and a carry row of 31 bits each, which the stage register holds. Stage 2
does the carry-propagate add and the MAC add.

Every output of a multiply firing leaves stage 2 in the same cycle. The firing that takes ``eoq`` in a multiply
quantum retires the grant when it issues, so the first firing of the next quantum can come in the next cycle, held
back only by the hazards below.

Two hazards hold a firing back:

- An ALU firing waits while either multiply stage holds a result for an output it writes. Otherwise the ALU token
  would overtake the older product on that link.
- A firing that reads R0 or R1 as an operand, and an ALU firing that writes one, wait while a multiply that writes
  that register is in the pipeline. This covers MUL and MULH with ``wreg`` set as well as MAC. A multiply writes its
  register when it leaves the last stage, whichever value ``wsrc`` selects. A later multiply into the same register
  does not wait, because the pipeline writes in order and a MAC takes its accumulator in the last stage.

The second hazard matters at a switch. If subgraph 0 accumulates into R0 and subgraph 1 reads R0 to output the sum,
the first firing of subgraph 1 can come one cycle after the last MAC issues. It must wait until that MAC has written
R0, or it reads the sum without the last product. Neither configuration switching nor independent firings are
delayed by this rule.


Scratchpad queues
=================

Each of the 16 banks is one fakeram7_256x32 macro run as a circular queue of 256 words. A word holds two elements,
element 0 in bits [15:0], and a queue holds 512 elements. Bank ``b`` = 4 x column + ``k``, where ``k`` = 0 and 1 form
the column's north pair and ``k`` = 2 and 3 its south pair.

The controller keeps the queue as positions in elements rather than as counters. These are the head, the tail, the
committed tail and a claim position ahead of the head, which marks the data already granted to quanta or owed to
drain commands. The count, the reserved data (``rsv_data``) and the room left for host words are differences of
these positions. The reserved room (``rsv_room``) is kept as a number of whole quanta of ``wpq`` plus a countdown of
the writes left in the oldest one. Beside these the controller holds the closed flag and the packing register pair.
Keeping positions instead of counters brought the controller from about 1,734 to about 1,260 cells (run place_03).

Packing and odd counts
----------------------

Writes are packed two elements to a word. An element that waits for its partner stays in the packing register and is
already included in the count. Closing a queue with an odd count writes that half pair to the SRAM, and the count
stays in elements. A read of a full pair gives two tokens and a read of the final half pair gives one. No pad
element is injected or drained. For example, a closed queue of 101 elements gives 50 full pairs and one half
pair, the col_port injects exactly 101 tokens with ``last`` on the 101st, and a drain of it ends with a packet whose
header counts the odd element.

Host DATA words become visible only at the packet's ``tlast`` (commit), when the committed tail moves to the tail.
``pkt_decode`` sends the commit as a cycle of its own on the host write bus, after the last word. The packing
register is a pair, the committed element and the working one. A packet cut by a NoC reset is ended by an abort
instead, which moves the tail back to the committed tail and switches the packing register back to the committed
element. Without that copy, a cut packet following an odd-length packet would overwrite the committed half pair.
Commit and abort apply to every bank with host as writer, whatever the mask, because a bank with nothing
uncommitted is not changed by either. Only the close flag of a DATA packet uses the mask at the commit.

A DATA packet whose ``tlast`` beat was already taken from ``noc_rx`` when the NoC reset reaches ``clk_core`` is
committed rather than aborted, because all its beats are already past ``noc_rx``.

Port sharing and full queues
----------------------------

The single port does one read or one write a cycle. A PE writer and the reader take turns when both request, and
one element a cycle in and one out are sustained, one word every two cycles each way. Host DATA words cannot be held
back, so a host word takes the port in the cycle it arrives. ``pkt_decode`` sends at most one DATA word every other
``clk_core`` cycle, which keeps the inbound rate at one element per cycle and leaves every second port cycle to the
bank's reader. Unpaced words took every port cycle of a bank that was being filled and held up its reader, one of
the causes of the low workload figure recorded in "Design review", section "Implementation".

DATA words to a full or closed queue are dropped and counted, to avoid stalling the inbound stream behind one bank.
The drop strobe of a bank is one bit a cycle, so a word that loses both of its elements counts once. A PE write to a
full queue waits instead. The room reservation prevents this in a correct mapping, and the queue model shows the
wait to be reachable only with a wrong one. A PE write to a closed queue is dropped and counted.

Read path
---------

The address register sits beside the macro pins. The SRAM data is captured one cycle later into the pair FIFO of the
``col_port`` lane (4 pairs a lane), and from there into the PE bank-input buffer. The first element of a pair reaches
the buffer 3 cycles after its address register is loaded, and the second 4 cycles after, which meets the compiler's
limit of 4 cycles from bank address to PE input buffer. Reads are issued against the pair FIFO's free entries,
counting reads in flight, and the lane sustains one element per cycle. With reads issued only when the 2-entry buffer
had room, the lane would deliver about 0.3 elements a cycle.

Reservations
------------

The scheduler decides on bank status that is two cycles old, and it grants one quantum ahead. Reservations keep it
from counting the same data or room twice.

- At a grant, each input bank reserves ``q`` elements of data and queues ``q`` as the length of its next quantum.
  ``q`` is 64 for an open queue and the smaller of 64 and ``avail`` for a closed one. Only the newest queued quantum
  of a bank can be shorter than 64, and an RTL assertion checks this.
- At a grant, each output bank reserves ``wpq`` elements of room. It counts the quanta its writer still owes and the
  writes already used by the oldest of them.
- Each read releases one reserved data element and each write one reserved room element. The ``eoq`` that the
  writer delivers releases ``wpq`` minus the writes used and moves on to the next quantum.
- A steered write always places an entry in both banks of the pair. The selected bank gets the element, and both
  get ``eoq`` and ``last``. Otherwise the bank that did not get the ``eoq`` would keep the unused room reserved, one
  quantum after another, until ``has_room`` stayed low for good.
- A close (CTRL CLOSE, the DATA close flag, or a PE write that carries ``last``) writes the half pair, if any, and
  sets the closed flag. A closed queue drops further writes and counts them.

A grant that reaches the column in cycle ``c`` shows in the bank's ``has_data`` and ``has_room`` from cycle
``c`` + 2. The ``col_port`` lane sets ``last`` on the read that leaves a closed queue empty.

Drains
------

``out_engine`` drains every bank whose descriptor has host as reader, in DATA packets of at most 28 elements. An open
queue is drained 28 elements at a time, and only while at least one element stays behind. It is eligible when it
holds at least 29 elements and at least 28 of them are in SRAM. A closed queue is eligible when it is not empty, and
its drain takes ``k`` = min(28, elements in SRAM). Like the threshold of 65 on queues that a PE reads, this leaves an
element for a later close to mark with ``last``. Quanta and open drains both take even numbers of elements, so the
head of an open queue stays even and only the final drain of a closed queue can end in the middle of a word. The
bank reports what a drain may take (``drain_avail``) as its count minus a committed element still in the packing
register.

A bank holds one drain command in service and one pending. The count and ``full`` bit in its status leave out the
elements already commanded for a drain but not yet read, so that neither ``out_engine`` nor the host counts them
twice. The bank's own room checks keep the true count until the words are read.

``out_engine`` keeps up to two drain commands outstanding, both to the same bank, and issues the second only after
the first word of the first has come back. At the issue it reserves room in ``noc_tx`` for the whole packet (a
status packet reserves 7 beats), and it writes the header when the first word arrives. Packets follow one another
with no idle cycle. The bank drained last gets one more command, then goes to the back of the round robin.
Decisions are at least 7 cycles apart, so that a decision never rests on a ``drain_avail`` older than the previous
command. ``noc_tx`` is 16 entries deep, which holds two whole packets of up to 8 beats.

These choices come from the workload run. With one drain command at a time, an 8-deep ``noc_tx`` and unpaced DATA
words, it measured 4.577 operations per cycle against the goal of 6.0. With a 16-deep ``noc_tx`` and the drain
changes it measured 6.209 (commit 77353df), and 6.208 on the RTL of 4ec779e (``make sim``).

The workload run is the sustained workload of the requirements, three kernels side by side. The FIR over 6,000
samples has its four multipliers fed from banks 0, 4, 8 and 12, which one DATA mask writes, column ``c`` delayed by
``c`` samples. The GEMM block of 384 rows uses MAC into R0. The branch is split into a steering subgraph and two
branch subgraphs. The host keeps the credit rule and sends the streams in that order of priority. Operations per
cycle are the firings that the op counter counts, divided by the ``clk_core`` cycles from the first DATA beat
accepted on ``s_axis`` to the last result beat on ``m_axis``.

The status and drain outputs of a column are registered in the column. Drain commands are registered in each column
as well before the banks decode them. Without that register, the path from the command register in ``out_engine`` at
the east end to a bank's ``drain_avail`` failed by 87.5 ps in run place_02.

A queue that is empty when it closes sends no element with ``last``. The open-queue rules for both kinds of reader
keep this to a queue that has held no element since its descriptor was written, such as the unused bank of a steered
pair. The end of that stream is seen only in the status packet (closed = 1, count = 0). A subgraph that reads such a
queue is never granted again.


Scheduler
=========

Each bank computes two status bits from registered state, with ``avail`` = ``count`` - ``rsv_data``:

- ``has_data`` is ``avail`` >= max(``thr``, 65) for an open queue, and ``avail`` > 0 for a closed queue.
- ``has_room`` is 512 - ``count`` - ``rsv_room`` >= ``wpq``.

A bank whose descriptor is not valid reports both bits as 0.

The threshold of at least 65 keeps one unreserved element in every open queue after a grant. A close that arrives
after all the granted data has been read then still finds an element to carry ``last``. Counting reservations in
the closed case stops a second grant of a closed queue whose remaining elements are all reserved, which would give a
quantum with no tokens and no ``eoq`` and hold every PE it uses.

Status reaches the scheduler in 2 cycles (one stage at mid-strip). Subgraph ``s`` is ready when the scheduler is
running, its descriptor is valid, its input mask is not zero, every input bank has data and every output bank has
room. A0 grants the lowest-numbered ready subgraph.

A grant is issued only when all of the following hold:

- every ``col_port`` lane has at most one granted quantum that it has not fully injected,
- every PE grant queue holds two grants or fewer,
- at least 7 cycles have passed since the previous decision.

The column credit travels with the status bits through the same two registers into the scheduler. A grant's
reservations reach the ready register 6 cycles after the decision (grant register, column stage, bank reservation,
bank status, mid-strip stage, ready register), and the seventh cycle is spare. The queue model shows what a shorter
wait costs: with decisions 6 cycles apart in its register chain, a closed queue holding one element is granted twice
and the second quantum has no token ("Protocol models", section "Decisions for the specification"). Every register
added to either path adds one cycle to the wait. The four per-column grant stage registers are identical, and
synthesis merges them.

What the busy-cycle counter counts is given in "Qinghai-CGRA tile interface", section "Counters and state".

The requirement that the scheduler re-arbitrates every 64 injected tokens is met by the grant per quantum. Each new
grant is a fresh choice among the ready subgraphs.


Host credit rule
================

Because DATA words to a full bank are dropped, the host must not send more than a bank can take. For each bank that
it writes, the host keeps a credit equal to 512 minus the count in the last status packet, minus the elements it has
sent to that bank since the CTRL STATUS request that produced the packet. A DATA packet counts against every bank in
its mask. Reads only add room. A host that keeps its credit at zero or above does not lose an element to a full
bank. The status count includes every DATA packet sent before the request, because ``pkt_decode`` takes packets in
stream order and commits each before it decodes the next.

For a bank that the host both writes and reads, the status count leaves out the elements already commanded for a
drain (see "Drains"), while the bank's room check still counts them until they are read. The rule still holds,
because ``out_engine`` starts a status packet only when no drain command is outstanding. By then every commanded
word has been read, and the count in the packet is the true count.


Stream and resets
=================

Packets are 64-bit beats, a header beat first and ``tlast`` on the final beat. Outbound packets are at most 8 beats.
``noc_rx`` holds 8 beats and ``noc_tx`` 16. ``noc_tx`` publishes a packet to its read side only when the whole packet
is in its FIFO, and ``m_axis`` therefore does not start a packet it cannot finish. Each FIFO entry has its own clock
gate, and the read side selects its entry with a decoded AND-OR mux. A pending status request stops new drain
commands. The status packet follows the drains already commanded, at most two packets, and comes before any
other drain packet.

Everything that ``pkt_decode`` sends into the core passes through ``cfg_bus``. Column ``c`` sees a CONFIG, DESC or
DATA write ``c`` + 1 cycles after ``pkt_decode``, the scheduler 2 cycles after and ``out_engine`` 4 cycles after.
START and STOP reach the scheduler through 2 stages, and STATUS and CLEAR reach ``out_engine`` through 4. A CTRL
CLOSE travels as a write of kind CLOSE with the header as its data (mask in bits [15:0]), so it reaches each bank
behind the DATA words sent before it. A NoC reset clears a pending status request. Section "Where requests meet" of
"Qinghai-CGRA tile interface" gives the outcome of two STATUS requests before the status packet starts and of CLEAR
with a counter increment in the same cycle.

Four reset synchronizers take each reset into each clock domain. Each is two flops with no reset of their own, so
the assertion and the release of a reset both reach a domain at one edge of its clock: the second edge after the
change in a simulation, the third in silicon when the first stage misses the change. Inside, the synchronized resets
are active high and synchronous, because the ASAP7 scan flops have no asynchronous reset, and every register of a
domain sees its copy at that one edge. The copy of ``rst_core_n`` in ``clk_noc`` lowers ``s_axis_tready`` from a
``clk_noc`` register, and the sender does not see ``tready`` fall at an arbitrary point in its cycle. Only the port
gating takes ``rst_noc_n`` itself: ``s_axis_tready`` and ``m_axis_tvalid`` are gated by ``rst_noc_n`` ORed with its
synchronized ``clk_noc`` copy, so they fall as soon as it is asserted and rise with the synchronized release, and the
one flop of ``noc_rx`` that records the ``s_axis`` handshake samples ``s_axis_tready`` as gated. The own check
``reset-cones`` holds the RTL to this: no other register has a raw reset in its logic cone.

Core reset alone
----------------

The PEs (buffers, grant queues, multiply pipeline), the ``col_port`` lanes, the bank controllers (pointers, counts,
reservations, closed flags, descriptor valid bits), the scheduler (``running`` and the descriptor valid bits), the
counters and ``out_engine`` are cleared. The configuration stores, R0, R1 and the SRAM contents keep their values.

The NoC side stays up. ``s_axis_tready`` falls 2 to 3 ``clk_noc`` cycles after the assertion and rises only after
both resets are released and seen in ``clk_noc``. The read side of the ``noc_rx`` FIFO is reset only by the NoC
reset, and it pops and discards every entry while the core reset is active, including beats accepted before
``tready`` fell. The write side marks the packet in progress as cut and, after the release, drops the rest of it up
to and including its ``tlast``. ``m_axis_tvalid`` is not gated by the core reset, and published packets finish by the
AXI4-Stream rules. The packet that ``out_engine`` was writing is dropped, because the unpublished part of the
``noc_tx`` write pointer rewinds to the last packet boundary.

The strip bus is cut at the first ``clk_core`` edge that sees the synchronized core reset. At that edge ``pkt_decode``
and every stage of ``cfg_bus`` clear their strobes (write valid, host word, commit, abort and the CTRL strobes), and
their payload registers keep whatever they hold. The configuration stores, R0 and R1 have no reset, so a PE still
takes a CONFIG write from its own column's stage at that same edge. A CONFIG write that has reached the stage of its
PE's column when the synchronized reset acts is therefore applied whole, and one that is still in ``noc_rx``, in
``pkt_decode`` or in a stage short of its column is lost, leaving the entry or register as it was. Section "Resets" of
"Qinghai-CGRA tile interface" gives the rule in cycles. Since the far columns are the last to see a write, a reset can
keep a later write to column 0 and lose an earlier one to column 3. For example, a CONFIG packet writes R0 of PE
(0,0), R0 of PE (0,3) and R0 of PE (1,0), one a cycle. A core reset that acts in the cycle in which the write to PE
(1,0) reaches column 0, having been asserted two cycles earlier, applies it and the write to PE (0,0), and loses the
write to PE (0,3), which is then two stages short of column 3. The ``core_reset`` run checks this case.

Everything else on the strip bus goes to logic that the same reset clears, so DESC, CLOSE and DATA writes, commits
and the CTRL strobes are lost with it. A STATUS request on the bus or still waiting in ``out_engine`` gets no status
packet.

NoC reset alone
---------------

Both sides of both FIFOs are emptied. ``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_noc_n`` is
asserted, gated by ``rst_noc_n`` itself, and stay low until both resets are released and seen by a ``clk_noc`` flag.
``pkt_decode`` abandons the packet it was decoding. Its DATA words are discarded (tail and count do not move, the
packing register is restored), while CONFIG and DESC beats already applied stay applied. ``pkt_decode`` decodes no
beat from the moment the NoC reset reaches ``clk_core``, and the writes it decoded before then travel on and are
applied as usual, because ``cfg_bus`` and the output registers of ``pkt_decode`` are cleared only by the core reset.
Published packets, the packet being written and every drain already commanded (at most two, of one bank) are lost
whole, whether or not their elements were read. The PEs, banks and scheduler are not otherwise affected.

The RTL assertions are armed by the first reset, so the state before it is never judged.


Test and spares
===============

Synthesis maps every flop to DFFHQNx1, and after the floorplan our own script swaps each one, except the
synchronizer flops, for its scan twin SDFHx1 (QN output only). There are 8 chains in ``clk_core`` and 1 in
``clk_noc``, stitched by location, from ``scan_in[8:0]`` to ``scan_out[8:0]``. The ``clk_core`` flops are split into
8 horizontal bands of equal count, and each band is one chain stitched from west to east. The stitch script writes
the chain order beside the database. No chain ends on a synchronizer's first stage. Clock gates are ICGx1 behind the
``clock_gate`` wrapper with SE tied to ``scan_en``. The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is 1, to
keep shifting from writing a macro. Shift runs both clocks at 100 MHz, and the scan ports have 4,000 ps outside each
way, 40% of the 10 ns period.

Spare cells make up 2.5% of instances when they are added, above the 2% of the specification because the clock tree
and hold buffers come later. The spare scan flops count towards this share. Each cluster holds INVx1, BUFx2, NAND2x1,
NOR2x1, AND2x2, OR2x2, OR4x1, AO22x1, AOI22x1, OAI22x1, XOR2x1, AO22x2, TIEHIx1, TIELOx1 and SDFHx1. ASAP7 has no
2:1 mux cell, so AO22x2 with one of the cluster's inverters on the select serves as one. The clusters sit on a
regular grid over the core, each point moved onto the nearest logic, with one more cluster beside the scheduler and
one beside each bank controller, where B0 needs them. Extra clusters are added wherever a row is still more than
24 um from a cluster, which keeps 6 um of the 30 um rule for the moves of detailed placement. Spares are placed
FIRM, because detailed placement would otherwise swap these nearly unconnected cells away.


B0 provisions and the B0 change
===============================

B0 is a metal-only respin of A0 with two changes, which together must fit in 30 gates taken from placed spares. A0
carries these provisions:

- Each bank has a registered ``full`` bit, a registered write request at its write port and a registered drop
  strobe (an element dropped because the queue is full or closed). ``out_engine`` ORs the drop strobes into the
  increment of the drop counter, and the OR of the 16 strobes exists in A0's logic.
- The scheduler keeps its ready vector and the current ID (the last granted) in registers, and both appear in the
  status packet.
- Bit 12 of status beat 6 is reserved for the sticky flag and reads 0 in A0.
- Spare clusters sit beside the scheduler and beside each bank controller.

The two changes are:

1. Stay on the current subgraph. ``next`` = ``cur_id`` when ``ready[cur_id]`` and ``cur_valid``, else the
   lowest-numbered ready subgraph. A0 yields to any lower-numbered ready subgraph at every quantum, which thrashes
   between subgraphs that are both ready.
2. Sticky full-write flag. ``sticky`` is set by any drop and cleared by a status request, and status beat 6 bit 12
   reports it. The flag must be sampled for beat 6 and cleared in the same cycle, so that a drop is never lost and a
   packet never reports a flag that was already cleared. A drop in that same cycle keeps the flag set.

The plan estimated 11 to 14 gates for the first change and 5 to 8 for the second. The count so far is 20 cells. We
added the B0 logic to a quick synthesized A0 netlist of the scheduler and ``out_engine``, using only spare cell
types on existing nets. The scheduler takes 14 cells (4 INVx1 and 10 AO22x1), and ``out_engine`` takes 6 (SDFHx1,
INVx1, TIEHIx1, AOI22x1, OR2x2 and AO22x1). The changed scheduler netlist was proven equal to the B0 RTL with Yosys
``equiv_induct``. The proof for ``out_engine`` is still open, because the clock gate model used in it ignores the
enable and gives a spurious difference. The count is taken again on the routed A0 database when the ECO is run.


Floorplan
=========

Area and outline
----------------

The plan sized the tile from estimates. The logic cell area uses 0.10 um2 per cell on average, just above NAND2x1
(0.087 um2), and the flops are sized as SDFHx1, whose Liberty area is 0.3645 um2. The macro footprint is that of the
fakeram7_256x32 LEF, 8.36 x 42 um.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - figure
     - area (um2)
   * - logic cells
     - 41,500 x 0.10 um2
     - 4,150
   * - flops (scan)
     - 9,000 x 0.3645 um2
     - 3,281
   * - macros
     - 16 x 8.36 x 42 um
     - 5,618
   * - total placed area
     -
     - 13,048
   * - core at 50% utilization
     -
     - 26,097
   * - outline at 5:1
     - 361.8 x 72.36 um (268 rows of 0.27 um)
     - 26,180
   * - utilization on that outline
     -
     - 49.8%

Utilization counts cells and macros over the core area, as OpenROAD does. The standard cells take 7,431 um2 of the
20,562 um2 left beside the macros, or 36%, which leaves room for the growth from scan insertion, timing repair and
hold buffers.

The first synthesis came out at about twice the plan's cell count, and the outline was derived again from it by the
same rules (see "First synthesis"), with each flop counted at the size of its scan twin. At RTL freeze the outline
was fixed at 408.24 x 82.08 um (below), and the floorplan script uses it in every run; it prints beside it the
utilization on that outline and the outline that the netlist of the run would give by the same rules. The flow's
later cell bars grew synthesis to 77,135 cells, which would give 410.40 um of width (route_06), and the outline
stays fixed so that integration and the locked die area hold. The core is one empty row (0.27 um) short of the die
at the north and south edges, which keeps the vias of the outer rails inside the die, and the macros still sit flush
with the die edges.

The outline of the frozen RTL comes from run place_05 (RTL of 8574448). The die height is rounded to a multiple of
2.16 um (eight rows), and the width is then chosen so that the core holds 50% of its area in cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - figure
     - area (um2)
   * - standard cells, flops at SDFHx1 size
     - 75,602 cells
     - 11,034.4
   * - macros
     - 16 x 8.36 x 42 um
     - 5,617.9
   * - core at 50% utilization
     -
     - 33,304.6
   * - height, sqrt(33,304.6 / 5) = 81.61 um, rounded
     - 38 x 2.16 um
     - 82.08 um
   * - width, 33,304.6 / 81.54 um of core height
     - 408.45 um, rounded to a 0.432 um step
     - 408.24 um
   * - die (aspect 4.97 to 1)
     - 408.24 x 82.08 um
     - 33,508.3
   * - core (one row short at each long edge)
     - 408.24 x 81.54 um
     - 33,287.9

The figures below that depend on the column pitch are taken from place_03, whose outline (406.944 x 82.080 um) differs
from this one by 1.3 um in width.

Macro placement
---------------

The macros stay upright (R0 or MY). Their pins are M4 squares along one 42 um edge, M4 runs horizontally and the
whole macro is an M1 to M4 obstruction. A macro turned by 90 degrees has pins that no wire can reach. Two upright
rows of 42 um do not fit in 82.08 um, so the rows are staggered:

- The north row lies flush with the north edge (y = 40.08 to 82.08) and the south row flush with the south edge
  (y = 0 to 42). No north and south macro share an x range.
- A pair is two macros whose pin edges face each other across a 14 um pin channel, the left one MY and the right one
  R0, which is 8.36 + 14 + 8.36 = 30.72 um. The channel holds the two bank controllers.
- Each column owns a north pair (banks ``k`` = 0 left, 1 right) and a south pair (``k`` = 2 left, 3 right), west to
  east.
- The eight pairs alternate north and south from the west. The 161.18 um left over is split into nine logic gaps of
  17.91 um, one at each end for the stream logic and pins and one between each two pairs. That keeps the west and
  east edges free of macros over their full height.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 25 25

   * - pair
     - column
     - row
     - x of west edge (um)
     - banks, left and right
   * - 0
     - 0
     - north
     - 17.91
     - 0, 1
   * - 1
     - 0
     - south
     - 66.54
     - 2, 3
   * - 2
     - 1
     - north
     - 115.17
     - 4, 5
   * - 3
     - 1
     - south
     - 163.80
     - 6, 7
   * - 4
     - 2
     - north
     - 212.43
     - 8, 9
   * - 5
     - 2
     - south
     - 261.06
     - 10, 11
   * - 6
     - 3
     - north
     - 309.69
     - 12, 13
   * - 7
     - 3
     - south
     - 358.31
     - 14, 15

The table is for the place_03 outline. The pair pitch is 48.63 um and the column pitch 97.26 um. In each pair the
left macro sits at x0 and the right one at x0 + 22.36. The script snaps these positions to the placement grid. The
top PE of a column sits above its south pair and beside its north pair's channel, and the bottom PE below its north
pair and beside its south pair's channel. Mesh links and bank ports share the channel that meanders between the
rows. Top-row links run above the south pairs and bottom-row links below the north pairs, and M5 to M7 may cross the
macros. ``noc_rx`` and ``pkt_decode`` fill the west gap, ``out_engine`` and ``noc_tx`` the east gap, and the
scheduler sits at mid-strip. Rows beside macros that are shorter than 14 um get taps by script or a placement
blockage.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 15

   * - edge
     - signals
     - pins
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``clk_core``, ``clk_noc``,
       ``rst_core_n``, ``rst_noc_n``, ``scan_en``, ``scan_in[8:0]``
     - 81
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``scan_out[8:0]``
     - 76
   * - north, south
     - none, because these edges abut the neighbouring tiles
     - 0

Signal pins are on M4 (pitch 48 nm). The 82.08 um edge has about 1,710 M4 tracks, and pin density is not a
constraint. M6 was planned as a second pin layer, but the M6 supply straps run every 5.4 um to both short edges, and
in route_02 three pins placed on M6 shorted to them. M4 has no straps outside the macros, so every signal pin now
goes there, and check-floorplan fails a pin that lies on or beside a supply shape of its own layer.


Timing budgets
==============

The targets are the specification's. Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% OCV,
30 ps of setup uncertainty and 8 ps of hold uncertainty. The cell figures below come from the ASAP7 NLDM Liberty.
Logic is LVT.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - value
     - cell and corner
   * - clock to QN, clock slew 40 ps, load 2.88 to 5.76 fF
     - 77 to 94 ps
     - SDFHx1_ASAP7_75t_L, SS
   * - setup of D, clock and data slews 20 to 40 ps
     - 10 to 30 ps
     - SDFHx1_ASAP7_75t_L, SS
   * - clock to QN, clock slew 20 to 40 ps, load 2.88 fF
     - 37 to 41 ps
     - SDFHx1_ASAP7_75t_L, FF
   * - NAND2 stage, input slew 20 to 40 ps, load 2.88 fF (about fanout 3)
     - 18 to 35 ps
     - NAND2x1_ASAP7_75t_L, SS
   * - inverter stage, input slew 20 ps, load 2.88 fF
     - 20 to 24 ps
     - INVx1_ASAP7_75t_L, SS
   * - buffer stage, input slew 20 ps, load 2.88 fF
     - 16 ps
     - BUFx2_ASAP7_75t_L, FF
   * - SRAM clock to ``rd_out``
     - 218 ps (240 ps with 10% derate)
     - fakeram7_256x32, typical only
   * - SRAM setup and hold of every input
     - 50 ps each
     - fakeram7_256x32, typical only

The fakeram7_256x32 Liberty has one typical view (0.7 V, 25 C) with flat tables. The constraints apply a 10% derate
to it at every corner, and every figure below that rests on it is an estimate. We count about 30 ps for one gate
level with its local wire.

PE ALU hop (one cycle, up to 95 um of wire)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - ps
   * - clock to Q (SDFHx1 at SS)
     - 90
   * - fire logic from registered valid, ready and active entry (3 levels)
     - 100
   * - operand select (2 levels)
     - 60
   * - ALU (about 10 levels)
     - 300
   * - output select and handshake
     - 80
   * - wire, 95 um with one repeater
     - 70
   * - setup
     - 40
   * - data path
     - 740
   * - 5% OCV on the data path
     - 37
   * - leaf skew
     - 30
   * - clock OCV
     - 15
   * - total against 1,000 - 30 = 970 ps
     - 822

That leaves about 150 ps. The column pitch sets the longest hop. It is 97.26 um on the place_03 outline, 2 um more
than the wire in the budget. If placed timing misses, the fix goes
into the RTL (a narrower fire check or a shallower ALU select), never into a second cycle for ALU operations, which
the compiler cannot absorb.

Multiply (two cycles)
---------------------

Each stage has 970 - 90 - 40 - 82 = 758 ps for logic, or about 25 levels. Stage 1 has operand select (2 levels),
radix-4 Booth selection (3 levels) and four carry-save levels that reduce the nine Booth rows to two (about 12
levels), about 17 levels in all. Stage 2 has the 32-bit carry-lookahead add (about 10 levels), the MAC add
of the accumulator (about 8 levels, since only the low 16 bits are added) and the output select, about 20 levels.

Bank read (three and four cycles)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - cycle
     - path
     - ps
   * - 1
     - address register beside the macro pins to SRAM setup (90 + 40 + 55)
     - 185
   * - 2
     - SRAM clock to ``rd_out`` (derated), wire to the pair FIFO up to 45 um, write select, setup (240 + 60 + 60 + 40)
     - 400
   * - 3 and 4
     - pair FIFO head to the PE bank-input buffer, one element each cycle (90 + 60 + 60 + 60 + 40)
     - 310

The second cycle has the only typical-only figure, and it is an estimate.

Status, grant and configuration
-------------------------------

Status and grant each take two cycles, with a register at the source, one stage at mid-strip and a register at the
sink. From mid-strip to the farthest bank is about 200 um on the place_03 outline, or 100 um a cycle. ``cfg_bus``
has one stage per column, about 97 um a cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port group
     - outside (specification)
     - inside, from the mean clock arrival
   * - ``s_axis_*`` inputs
     - 400 ps of 909.09 ps
     - 479 ps after uncertainty, for the input buffer, wire and setup of the first register, which lies within 10 um
       of its pin
   * - ``m_axis_*`` outputs
     - 410 ps of 909.09 ps
     - 469 ps after uncertainty, for clock to Q, wire and output buffer from a register within 10 um of its pin

The registers on port paths must lie within 30 ps of the mean ``clk_noc`` arrival at every corner.

Clock crossings
---------------

The FIFO Gray pointers, the FIFO words, the reset synchronizer inputs and the gating of ``s_axis_tready`` and
``m_axis_tvalid`` by ``rst_noc_n`` are bounded by ``set_max_delay -ignore_clock_latency`` of 0.9 ns, below the shorter
period of 909.09 ps, with ``set_false_path -hold``. The reset ports' input delay counts from the clock's source, so
their bound is the delay from the pin. These are the only exceptions between the clocks, and each one has its reason
written beside it in the constraints.

Hold
----

Hold is checked at FF with 8 ps uncertainty. The SRAM inputs need 55 ps of hold after the derate, against a
launching clock to Q of about 37 ps. Each of the 672 macro inputs therefore needs about 25 to 60 ps of added delay,
which is 2 to 4 buffers of 16 ps each. We expect 1,300 to 2,700 hold buffers at the macros.

A0 must also keep 5 ps of hold slack at every corner (SS, TT and FF) on its extracted wires, on top of the 8 ps
uncertainty, so that a metal-only respin does not break hold. B0 moves no cell, but it reroutes about 80 nets and
takes the non-default rules off the clock nets, and that changes the wires and the coupling of paths that it never
touches. We measured this on route_11 by timing every endpoint of A0's and B0's final databases on their extracted
wires: outside B0's cones, hold fell by up to 2.1 ps at FF and 3.4 ps at SS, and setup by up to 7.3 ps at SS (run
eco_02). The worst hold endpoint of the whole tile moved by 0.8 ps at FF and 1.0 ps at TT in sign-off. The 5 ps
margin covers the largest measured hold loss with 1.6 ps to spare, and setup keeps the 10 ps margin of timing repair,
which covers B0's 7.3 ps.

Flat timing at the chip top adds nothing to this as long as the tile is timed with its own SPEF and with common clock
path pessimism removed. Every internal path of the tile starts and ends below the tile's clock pin, so a change in
the chip's clock arrival, or in the slew at that pin, moves launch and capture together. The stream ports have far
more hold than any such change (113 ps at ``s_axis`` inputs and 72 ps at ``m_axis`` outputs at FF in route_11).

The ECO stage repairs hold to the 5 ps margin at all three corners, on the extracted wires of the route. The global
route's hold repair aims at 10 ps, so only the few endpoints that extraction takes below 5 ps get a hold cell at
their pin (runs/eco_03.rst gives why the ECO does not use the resizer's hold repair). In route_17 (as in route_16)
the ECO added six such cells, five of them at SRAM write-data pins, and left +6.2 ps at FF. Sign-off reads +7.8 ps
at FF after the leakage recovery.


Clocks
======

``clk_core`` enters at mid-west. A trunk runs along the strip on M6 with double width and spacing, and each column
has its own leaf tree. Each SRAM clock pin (25 fF, about the load of 54 flop clock pins) is a tree sink with its own
buffer, balanced to its bank controller's registers. Hanging it on a leaf of 20 flops after the tree is built would
slow that leaf by about 39 ps. The targets are 30 ps of skew and 350 ps of insertion delay at SS, measured by our own
script.

``clk_noc`` has about 700 sinks, at the two ends of the strip, on one trunk along it. It is balanced so that the
port registers at both edges lie within 30 ps of the mean arrival at every corner.

The flow builds this structure in ``flow/cgra_tile/clock_trunk.tcl``. Each clock gets a root buffer beside its
pin and a node at the middle of the span of its taps. ``clk_core`` has one tap per column, at the centre of the
column's sinks, and ``clk_noc`` one at each end. The trunk nets carry a rule of double width and spacing. The tree
builder then builds trees under the taps and under every one of the 450 clock gates, the SRAM clock pins go back on
buffers of their own, registers that lie far from their leaf buffer get a copy of it, and the leaves are balanced
with BUFx2 stages. At the tree this gave 26.3 ps of skew and 407.4 ps of insertion on clk_core at SS, and on
global-route parasitics 61.5 ps and 446.1 ps (run cts_07). The stock tree builder with leaf balancing, which route_02
used, had 61.5 ps and 533.9 ps on the extracted route. Both targets are still missed.

The clocks are asynchronous to each other (1.0 GHz and 1.1 GHz). Every crossing goes through an asynchronous FIFO
with Gray pointers, a two-flop synchronizer or a reset synchronizer. Nothing else crosses, except ``rst_noc_n``
into the flop that records the ``s_axis`` handshake, since the interface lets ``s_axis_tready`` fall at the
assertion.


Power and IR drop
=================

The grid has M1 and M2 follow-pins, M5 and M6 straps, M5 straps over the macros joined to their M4 supply bars, and
M8 and M9 straps on top, with the tile's supply pins on M9. Signals stay on M2 to M7.

The power estimate is 64 mW, of which 24 mW is in the SRAMs (1.5 mW each, the specification's figure) and 40 mW in
the logic, an estimate that the sign-off power run replaces. At 0.63 V that is 101.6 mA a rail, or about 1.9 W/mm2
over the 33,402 um2 die of place_03. The logic share was estimated for the plan's cell count and is likely low for
the tile as built.

IR drop is judged at SS, 0.63 V. The limit of 3% is 18.9 mV a rail. We split it into 9.45 mV on M8 and M9 from the
feed points and 9.45 mV on M7 and below. The feed points model the chip's bump array, with the bumps of each rail at
a 40 um pitch, which puts about 10 x 2 = 20 bumps of each rail over the place_03 outline, or about 5.1 mA a bump.
The drop of the bumps and the package is the chip's and comes on top of the tile's.


Power by group
--------------

Power is measured by sign-off on the final netlist with extracted parasitics, on the sustained workload of the
testbench at SS. The SRAM model is typical only and its power is the specification's 1.5 mW a macro, so every
figure that includes the macros is an estimate. The target of release 1.1 is the power outside the macros
(``power_mw - macro_power_mw``), at most 16.8 mW, 15% below release 1.0.

The table gives sign-off's groups from ``report.json`` of route_11 (release 1.0) and route_13 (release 1.1), both
``make signoff`` runs from a clean checkout.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0, route_11
     - release 1.1, route_13
   * - clock network
     - 7.80
     - 5.41
   * - sequential
     - 6.83
     - 6.87
   * - combinational
     - 5.14
     - 4.35
   * - outside the macros
     - 19.77
     - 16.63
   * - macros (estimate)
     - 69.26
     - 69.27
   * - total (estimate)
     - 89.03
     - 85.90

The next table groups sign-off's instance table (``power/instances.tsv``) by cell class. It is generated by
``python3 scripts/power_groups.py <build>/signoff/cgra_tile/power/instances.tsv`` for each run. The script's
class "clock tree buffers and dummy loads" takes every cell that the tree stage named, so it also holds the trunk,
the leaf copies and the SRAM clock buffers. In this table the macros have only what the typical-only
fakeram7_256x32 model gives (45.26 mW in route_11, 45.27 mW in route_13). Sign-off adds the specification's 1.5 mW
a macro on top, which makes its 69.26 and 69.27 mW, and both are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - route_11 instances
     - route_11 power (mW)
     - route_11 leakage (mW)
     - route_13 instances
     - route_13 power (mW)
     - route_13 leakage (mW)
   * - macros (estimate)
     - 16
     - 45.263
     - 2.062
     - 16
     - 45.267
     - 2.062
   * - clock tree buffers and dummy loads
     - 7,605
     - 7.478
     - 0.217
     - 3,445
     - 5.095
     - 0.071
   * - clock gates
     - 450
     - 0.280
     - 0.012
     - 450
     - 0.278
     - 0.012
   * - flops
     - 14,643
     - 6.827
     - 0.371
     - 14,643
     - 6.875
     - 0.371
   * - hold buffers
     - 9,518
     - 0.167
     - 0.023
     - 1,565
     - 0.072
     - 0.001
   * - fill, decap and taps
     - 114,069
     - 0.000
     - 0.000
     - 249,653
     - 0.000
     - 0.000
   * - other logic
     - 66,773
     - 5.018
     - 0.723
     - 66,608
     - 4.314
     - 0.274
   * - outside the macros
     - 213,058
     - 19.771
     - 1.346
     - 336,364
     - 16.633
     - 0.728

Standard-cell leakage, the script's leakage column outside the macros, is 1.346 mW in route_11 and 0.728 mW in
route_13. Sign-off's leakage figures (3.41 and 2.79 mW) also hold the macros' 2.06 mW from their model.

Of the 3.14 mW saved outside the macros, 2.38 mW comes from the clock tree, which has 3,445 cells instead of 7,605
(balancing at the highest early node, leaves sized for their fanout and no dummy loads, runs/cts_09). The other
logic gives 0.70 mW, of which 0.45 mW is leakage, mostly from the leakage recovery stage (see "Vt use"). The scan
chains in tree order leave 1,565 hold buffers instead of 9,518. That saves only 0.10 mW, but 7,953 cells. The flops
and clock gates draw about the same in both runs. The leakage stage places the fill again with more and smaller
fillers, which is why route_13 counts more fill cells. They draw no power.


Vt use
======

Flops, the clock tree and most logic are LVT. SLVT is used only where timing repair needs it and is held to 30% by
the flow, against the limit of 35% of cells. RVT is used for leakage recovery at the end.

Leakage recovery is a stage of its own after the ECO (``make leakage``). On the routed database and its extracted
wires, every logic cell moves up one flavour (SL to L, L to R) where its output has 10 ps of setup at SS. Flops, clock
gates, the clock tree with its dummy loads and the spares keep their masters, and so do the RVT XOR2, XNOR2 and
half-adder cells, whose FF timing in the kit does not match their SS timing. Swaps then go back, path by path, until
setup at SS keeps 10 ps, hold keeps its 5 ps at every corner (or loses nothing where it was lower), and no net
breaks its slew or capacitance limit. The shift mode is then timed on the result. ASAP7's flavours of one size share
their abstract apart from the threshold implant, so every wire stays. On route_11's database the stage swaps 40 SL
and 58,401 L cells and cuts standard-cell leakage at SS from 1.21 to 0.84 mW (run eco_02). A first run that also
swapped 2,424 XOR2 and XNOR2 cells took the power outside the macros on the workload from 19.77 to 19.02 mW.

In release 1.1 the stage runs inside ``make signoff`` (route_13). The table sets its figures, from
``5_leakage.rpt``, ``5_leakage_slack.rpt`` and the stage's logs, beside the fixed stage of eco_02 on route_11's
database. Setup and hold are the flow's figures on the extracted wires, for ``clk_core`` in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - eco_02 (route_11's routed database)
     - route_13
   * - cells with 10 ps of setup at SS, swapped up a flavour
     - not recorded
     - 61,810
   * - rounds until no endpoint is below its floor
     - 15
     - 19
   * - swaps kept
     - 40 SL to L, 58,401 L to R
     - 40 SL to L, 50,352 L to R
   * - standard-cell leakage at SS, before and after
     - 1.211 and 0.835 mW
     - 1.058 and 0.696 mW
   * - setup at SS, before and after
     - +5.7 and +5.9 ps
     - +3.5 and +3.6 ps
   * - hold at FF, before and after
     - +4.8 and +4.8 ps
     - +0.9 and +4.8 ps
   * - shift mode after the stage
     - setup +358.3 ps at SS, hold +4.8 ps
     - setup +382.9 ps at SS, hold +4.8 ps
   * - run time
     - 19.6 min
     - 17.2 min, 4.5 GB

route_13's setup at SS was already below the 10 ps floor before the stage (+3.5 ps), so the stage only holds that
figure, and the cells on the paths near it keep their flavours. One endpoint
(``g_col[2].u_column.u_pe_bot.head[60]``) kept failing, and its whole fan-in went back in round 18. Hold at FF
rose from +0.9 to +4.8 ps across the stage, which adds no hold buffer. The cause of that rise was not traced.

B0 has no such step. A threshold swap changes the implant, a layer below M1, which a metal-only respin must keep, so
B0 inherits A0's flavours and its own spares stay LVT.


Protocol models
===============

Two Murphi models check the protocols that could deadlock or lose order. Both finish with no error in
``make model``, and every old rule of the design review kept in them stops with its own error in ``make model-old``.
The rules they forced are part of the sections above, and the models, their limits and their counterexamples are
described in "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - model
     - protocol
     - result
   * - ``proto/grant_order.m``
     - grant-order switching with three PEs fed from two columns, one through a multiply
     - no error, 27,057 states
   * - ``proto/queue_grant.m``
     - queue, reservation and grant protocol with a producer and a consumer subgraph sharing a PE bank input
     - no error, 181,785 states


First synthesis
===============

The first synthesis of the full tile was run place_01, on the RTL of fe07288. It came out at about twice the plan.
The average logic cell is close to the plan's 0.10 um2, but there are about twice as many of them and 57% more flops.
ASAP7 flops have no enable and only a QN output, so every enabled register bit costs a mux and often an inverter, and
the netlist held 16,884 AO21x1 and 11,829 INVx1 cells beside its flops. Clock gates on wide registers and the bank
controller rebuilt from queue positions brought the count down in place_02 and place_03. The RTL was then frozen at
8574448, and its size, about 75,000 synthesized cells and 14,500 flops, is the planned size from there on.

The figures of the frozen RTL come from ``make synth`` at 91ae6e1, whose synthesis settings are those of 5fa6606
(AO221x1 and AO32x1 barred). Route_02 synthesized the same RTL with the settings of 034d8bc, before that bar, and got
75,586 cells. Its die, placed instances and utilization are given in the last three rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - plan estimate
     - first synthesis (place_01)
     - frozen RTL (8574448)
   * - synthesized cells
     - 50,500
     - 99,550
     - 75,026
   * - flops
     - 9,000
     - 14,131
     - 14,472
   * - average logic cell area (um2)
     - 0.10
     - 0.092
     - 0.095
   * - standard cell and macro area as synthesized (um2)
     -
     - 17,636
     - 15,478
   * - standard cell area, flops at SDFHx1 size (um2)
     - 7,431
     - 13,048
     - 11,029
   * - macro area (um2)
     - 5,618
     - 5,618
     - 5,618
   * - core area at 50% (um2)
     - 26,097
     - 37,332
     - 33,293
   * - outline at 5:1 (um)
     - 361.8 x 72.36
     - 432.0 x 86.4
     - 408.0 x 81.6
   * - die of the run (um)
     -
     - 437.616 x 86.400
     - 408.240 x 82.080 (route_02)
   * - placed instances (with taps, spares and scan)
     - 53,000 to 55,000
     - 112,347 (7,012 taps)
     - 84,711 (route_02, global placement)
   * - utilization
     - 49.8%
     - 52.1%
     - 50.9% (route_02, global placement)

The outline of the first synthesis is derived the way the plan did it. The 17,636 um2 of place_01 hold 5,618 um2
of macros, which leaves 12,018 um2 of standard cells. Swapping each of the 14,131 flops from DFFHQNx1 (0.2916 um2)
to SDFHx1 (0.3645 um2) adds 1,030 um2, for 13,048 um2. With the macros that is 18,666 um2 placed, or 37,332 um2 of
core at 50% utilization, and 432.0 x 86.4 um at 5:1. The run's die is about 1% larger, because the floorplan script
counts the netlist it reads, rounds the height to steps of 2.16 um and leaves an empty row at each long edge. The
average logic cell is (12,018 - 14,131 x 0.2916) / 85,419 = 0.092 um2. The utilization of the runs is taken after
placement and counts cells, taps and macros over the core.

The frozen RTL is derived the same way, except that we take the macros out at the area that Yosys gave them, which
is their Liberty area of 344.0 um2 each, not the 351.1 um2 of their LEF outline. That leaves 9,974 um2 of standard
cells. The 14,466 DFFHQNx1 flops grow by 1,055 um2 as scan flops (the 6 reset synchronizer flops are not swapped),
which gives 11,029 um2, and with the LEF area of the macros 16,647 um2 placed. At 50% that is 33,293 um2 of core and
408.0 x 81.6 um at 5:1. The average logic cell is (9,974 - 4,221) / 60,554 = 0.095 um2, where 4,221 um2 is the area
of all 14,472 flops and 60,554 counts every other cell, clock gates and tie cells included. The tile also holds 450
clock gates. The flow's floorplan script derives the die from the netlist it reads, and route_02's
408.24 x 82.08 um comes from its own netlist of 75,586 cells.

Size per unit
-------------

The table below sets each unit of the frozen RTL against the plan's estimate in "Units". The flow synthesizes the
tile flat, so its netlist has no unit boundaries. We therefore ran a second synthesis that keeps them. It is a copy
of ``flow/scripts/synth.tcl`` with the same settings, with three changes: ``read_slang`` gets
``--keep-hierarchy``, the unit modules (``noc_rx``, ``pkt_decode``, ``cfg_bus``, ``pe``, ``pe_mul``,
``bank_ctrl``, ``col_port``, ``scheduler``, ``out_engine``, ``noc_tx`` and ``cgra_column``) get the
``keep_hierarchy`` attribute before ``synth -flatten``, and ``stat`` reports every module. Smaller modules
(``prefix_adder``, ``sram_256x32``, ``sync_2ff``, ``reset_sync``) are flattened into the unit that holds them, and
``pe`` is counted without its ``pe_mul``. Cells are standard cells with clock gates and without the macros. The
flop column does not come from this run. It counts the flops of the flat netlist of ``make synth`` by the
hierarchical prefix of their instance names, which the flat netlist keeps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 18 18 16

   * - unit
     - instances
     - plan estimate, all instances
     - cells per instance (by unit)
     - cells, all instances (by unit)
     - flops, all instances (flat)
   * - ``noc_rx``
     - 1
     - 1,300
     - 1,884
     - 1,884
     - 685
   * - ``pkt_decode``
     - 1
     - 900
     - 596
     - 596
     - 133
   * - ``cfg_bus``
     - 1
     - 400
     - 1,082
     - 1,082
     - 436
   * - ``pe``
     - 8
     - 20,800
     - 3,239 to 3,750
     - 27,949
     - 4,962
   * - ``pe_mul``
     - 4
     - 8,000
     - 2,357
     - 9,428
     - 464
   * - ``bank_ctrl``
     - 16
     - 11,200
     - 1,748 to 1,783
     - 28,147
     - 4,176
   * - ``col_port``
     - 4
     - 3,600
     - 1,371
     - 5,484
     - 1,568
   * - ``scheduler``
     - 1
     - 1,800
     - 1,615
     - 1,615
     - 398
   * - ``out_engine``
     - 1
     - 1,200
     - 2,769
     - 2,769
     - 307
   * - ``noc_tx``
     - 1
     - 1,300
     - 3,133
     - 3,133
     - 1,163
   * - ``cgra_column`` outside its units
     - 4
     -
     - 626 to 629
     - 2,509
     - 172
   * - top level (reset synchronizers)
     - 1
     -
     - 23
     - 23
     - 8
   * - sum
     -
     - 50,500
     -
     - 84,619
     - 14,472
   * - flat synthesis (``make synth``)
     -
     -
     -
     - 75,026
     - 14,472

The sum by unit is 9,593 cells (13%) above the flat netlist, because each unit is mapped on its own. Logic is
neither shared nor removed across a unit boundary, and the flow's port constraint (a BUFx2 driver and 3.9 fF of
load) then applies at every unit's ports, so ABC buffers and upsizes there. The flat synthesis also removes 290 flops
whose outputs nothing reads once the units are joined, 222 of them in the PEs at the two ends of the strip, where
column 0 has no west link and column 3 no east link. The by-unit figures show where the cells are, and the flat
synthesis gives the tile's total. We have no per-unit split of the flat netlist's 75,026 cells.

Against the plan, the bank controllers and the PEs hold most of the growth. A bank controller takes about 1,760
cells where the plan gave 700, and a PE 3,200 to 3,750 where it gave 2,600. The 14,472 flops account for a large part
of it, because each enabled register bit costs a mux as described above. The scheduler and ``pkt_decode`` came out
below their estimates. ``COLS`` stays 4 for the reason given in "Units".
