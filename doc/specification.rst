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
packet's bank mask, one word per core cycle. When a subgraph is ready, the scheduler grants it, and each column's
``col_port`` reads that subgraph's input banks and injects 64 tokens into the PE bank inputs. Tokens then move from
PE to PE over the mesh, and PEs write results into banks of their own column. ``out_engine`` drains the banks that
the host reads into outbound packets, which ``noc_tx`` carries back into the NoC clock and out at the east pins.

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

Cell counts are estimates from the plan. The first synthesis replaces them (see "First synthesis" below).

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
     - queue pointers, pair packing with its committed copy, port arbitration, data and room reservations, status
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
     - drain and status packets, op, busy-cycle and drop counters
     - 1,200
   * - ``noc_tx`` (``u_noc_tx``)
     - 1
     - core, noc
     - asynchronous FIFO of 8 x 65 bits that publishes whole packets, register slice at the east pins
     - 1,300

The units add up to about 50,500 cells. Each column (``g_col[c].u_column``, module ``cgra_column``) holds its
``col_port``, its two PEs and its four banks. Four reset synchronizers sit at the top level.

The array size is set by the number of columns. Each column gives 2 operations per cycle, and 4 columns give a peak
of 8. The specification accepts 4 or 5 columns. Because banks per column are fixed at 4, only 4 columns give the 16
macros that the tile calls for, and that is the size we build.


Tokens and the PE firing rule
=============================

A token is ``data[15:0]``, ``id[2:0]``, ``eoq`` (the last token of its quantum on this link) and ``last`` (the last
token of the stream). Links carry ``valid`` forward and ``ready`` back. A PE has four inputs (bank, vertical
neighbour, west, east) and the same four outputs. Each input is a 2-entry buffer whose ``ready`` is a registered
"will not be full". No handshake path therefore crosses from one PE into the next. Column 0 has no west link and
column 3 no east link.

The PE fires when all of the following hold:

- every input that the active entry reads holds a head token whose ID is the active ID,
- every output that the entry writes can accept a token,
- no hazard holds (see "Multiply pipeline and hazards").

A firing takes one token from each input it reads. An input used for both operands gives a single token. It puts
one token on each selected output, with the active ID, ``eoq`` set to the AND of the consumed ``eoq`` bits and
``last`` set to their OR. The firing that consumes ``eoq`` ends the quantum at this PE. An ALU result is in the
receiving buffer in the next cycle, which is the one-cycle hop that the compiler assumes.

An output carries either the result or operand A. Forwarding operand A lets one stream pass along a row while each
PE uses it, which is how a FIR feeds four multipliers from one bank. Each firing of an enabled entry is one
operation, and the op counter counts them.

The local registers R0 and R1 are shared by all IDs, and the compiler assigns them. They are written by a firing
(field ``wreg``, with either the result or operand B as the value) and by CONFIG packets.


Grant order and the mapping contract
====================================

The grant bus reaches every bank, ``col_port`` and PE two cycles after it leaves the scheduler, with equal latency
in every column. Each PE keeps a queue of 4 granted IDs and works on one quantum at a time. The entry of the grant
at the head of the queue is loaded into the active-entry register ahead of time, either when that grant becomes the
head or in the cycle of the previous quantum's ``eoq`` firing. An entry with ``en`` = 0 retires its grant in one
cycle. Each ``col_port`` lane keeps its own grant queue, finds for each grant the bank of its column that is in the
input mask and has this lane as reader (or skips the grant if there is none), and injects that quantum's tokens.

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


Multiply pipeline and hazards
=============================

Each top-row PE holds a 16 x 16 multiplier in two stages with valid and ready. A multiply issues only when the first
stage can advance, and its result leaves the second stage only when every receiver has room. Without this, two
multiplies issued back to back against a registered ready of 1 would both land in a buffer that has room for one.
MUL gives the low 16 bits of the product, MULH gives bits [30:15] (Q15), and MAC adds the low 16 bits of the product
to the named local register and writes the sum back. The MAC reads its accumulator in the last stage, and MACs back
to back into one register do not wait on each other.

Two hazards hold a firing back:

- An ALU firing waits while either multiply stage holds a result for an output it writes. Otherwise the ALU token
  would overtake the older product on that link.
- A firing that reads R0 or R1 as an operand, and an ALU firing that writes one, wait while a multiply that writes
  that register is in the pipeline. A multiply writes its register when it leaves the last stage, whichever value
  ``wsrc`` selects. A later multiply into the same register does not wait, because the pipeline writes in order and
  a MAC takes its accumulator in the last stage.

The second hazard matters at a switch. If subgraph 0 accumulates into R0 and subgraph 1 reads R0 to output the sum,
the first firing of subgraph 1 can come one cycle after the last MAC issues. It must wait until that MAC has written
R0, or it reads the sum without the last product. Neither configuration switching nor independent firings are
delayed by this rule.


Scratchpad queues
=================

Each of the 16 banks is one fakeram7_256x32 macro run as a circular queue of 256 words. A word holds two elements,
element 0 in bits [15:0], and a queue holds 512 elements. The controller keeps head and tail (in elements), a count,
the reserved data ``rsv_data``, the reserved room ``rsv_room``, a closed flag and a packing register with a committed
copy. Bank ``b`` = 4 x column + ``k``, where ``k`` = 0 and 1 form the column's north pair and ``k`` = 2 and 3 its south
pair.

Packing and odd counts
----------------------

Writes are packed two elements to a word. An element that waits for its partner stays in the packing register and is
already included in the count. Closing a queue with an odd count writes that half pair to the SRAM, and the count
stays in elements. A read of a full pair gives two tokens and a read of the final half pair gives one. No pad
element is injected or drained. For example, a closed queue of 101 elements gives 50 full pairs and one half
pair, the col_port injects exactly 101 tokens with ``last`` on the 101st, and a drain of it ends with a packet whose
header counts the odd element.

Host DATA words become visible only at the packet's ``tlast`` (commit), when the tail and count advance and the
packing register's committed copy is updated. A packet cut by a NoC reset advances nothing, and the packing register
is restored from its committed copy. Without that copy, a cut packet following an odd-length packet would overwrite
the committed half pair.

Port sharing and full queues
----------------------------

The single port does one read or one write a cycle. When both the writer and the reader request, they take turns,
and one element a cycle in and one out are sustained, one word every two cycles each way. DATA words to a full or
closed queue are dropped and counted, to avoid stalling the inbound stream behind one bank. A PE write to a full
queue waits instead, which the room reservation prevents in a correct mapping.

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
  ``q`` is 64 for an open queue and the smaller of 64 and ``avail`` for a closed one.
- At a grant, each output bank reserves ``wpq`` elements of room.
- Each read releases one reserved data element and each write one reserved room element. The ``eoq`` that the
  writer delivers releases the rest of that quantum's room.
- A steered write delivers ``eoq`` and ``last`` to both banks of the pair, and the element only to the selected one.
  Otherwise the bank that did not get the ``eoq`` would keep the unused room reserved, one quantum after another,
  until ``has_room`` stayed low for good.
- A close (CTRL CLOSE, the DATA close flag, or a PE write that carries ``last``) writes the half pair, if any, and
  sets the closed flag. A closed queue drops further writes and counts them.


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
- every PE and ``col_port`` grant queue has room for two more grants,
- at least 6 cycles have passed since the previous grant, which is the round trip from a grant to the first status
  that includes its reservations.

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


Stream and resets
=================

Packets are 64-bit beats, a header beat first and ``tlast`` on the final beat. Outbound packets are at most 8 beats.
``noc_tx`` publishes a packet to its read side only when the whole packet is in its FIFO. ``m_axis`` therefore does
not start a packet it cannot finish. A status request is served before the next drain packet starts.

Four reset synchronizers take each reset into each clock domain. Inside, the synchronized resets are active high and
synchronous, because the ASAP7 scan flops have no asynchronous reset. Each synchronizer asserts asynchronously and
releases after two flops, except the copy of ``rst_core_n`` in ``clk_noc``, which is a plain two-flop synchronizer
for both edges (``sync_2ff``). That copy lowers ``s_axis_tready`` from a ``clk_noc`` register, and the sender does
not see ``tready`` fall at an arbitrary point in its cycle.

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

NoC reset alone
---------------

Both sides of both FIFOs are emptied. ``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_noc_n`` is
asserted, gated by the asynchronously asserted synchronizer output, and stay low until both resets are released and
seen by a ``clk_noc`` flag. ``pkt_decode`` abandons the packet it was decoding. Its DATA words are discarded (tail and
count do not move, the packing register is restored), while CONFIG and DESC beats already applied stay applied.
``out_engine`` abandons the packet it was writing, and the elements it had already read for it are lost, as are the
published packets in ``noc_tx``. The PEs, banks and scheduler are not otherwise affected.


Test and spares
===============

Synthesis maps every flop to DFFHQNx1, and after the floorplan our own script swaps each one, except the
synchronizer flops, for its scan twin SDFHx1 (QN output only). There are 8 chains in ``clk_core`` and 1 in
``clk_noc``, stitched by location, from ``scan_in[8:0]`` to ``scan_out[8:0]``. No chain ends on a
synchronizer's first stage. Clock gates are ICGx1 behind the ``clock_gate`` wrapper with SE tied to ``scan_en``.
The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is 1, to keep shifting from writing a macro. Shift runs both
clocks at 100 MHz.

Spare cells make up at least 2% of instances, counting the spare scan flops on the chains. They are placed in
clusters on a grid that puts every type within 30 um of any logic cell: INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2, OR4x1, AO22x1, AOI22x1, OAI22x1, XOR2x1, a 2:1 mux, TIEHI, TIELO and SDFHx1. Two rows of clusters 36 um apart
across the strip, and 45 um apart along it, meet the 30 um rule in open areas (the corner distance is sqrt(22.5^2 +
18^2) = 28.8 um), which gives 18 clusters. Clusters are moved off the macros and added beside the scheduler and
along the bank write ports, where B0 needs them.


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
- Spare clusters sit beside the scheduler and along the bank write ports.

The two changes are:

1. Stay on the current subgraph. ``next`` = ``cur_id`` when ``ready[cur_id]`` and ``cur_valid``, else the
   lowest-numbered ready subgraph. A0 yields to any lower-numbered ready subgraph at every quantum, which thrashes
   between subgraphs that are both ready.
2. Sticky full-write flag. ``sticky`` is set by any drop and cleared by a status request, and status beat 6 bit 12
   reports it. The flag must be sampled for beat 6 and cleared in the same cycle, so that a drop is never lost and a
   packet never reports a flag that was already cleared. A drop in that same cycle keeps the flag set.

Our estimate is about 11 to 14 gates for the first change (an 8:1 select of the ready vector by ``cur_id``, an AND
with ``cur_valid`` and a 3-bit 2:1 select) and about 5 to 8 for the second (a spare SDFHx1 for the flag, its reset
and clear gating, and the bit 12 select into the beat 6 data path). The count is taken again on the A0 netlist when
the ECO is written.


Floorplan
=========

Area and outline
----------------

The logic cell area uses 0.10 um2 per cell on average, just above NAND2x1 (0.087 um2), and the flops are sized as
SDFHx1, whose Liberty area is 0.3645 um2. The macro footprint is that of the fakeram7_256x32 LEF, 8.36 x 42 um.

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

Utilization counts cells and macros over the core area, as OpenROAD does. The die and the core coincide, because the
macros are flush with the long edges. The standard cells take 7,431 um2 of the 20,562 um2 left beside the macros, or
36%, which leaves room for the growth from scan insertion, timing repair and hold buffers. All of these figures are
estimates until the first synthesis.

Macro placement
---------------

The macros stay upright (R0 or MY). Their pins are M4 squares along one 42 um edge, M4 runs horizontally and the
whole macro is an M1 to M4 obstruction. A macro turned by 90 degrees has pins that no wire can reach. Two upright
rows of 42 um do not fit in 72.36 um, so the rows are staggered:

- The north row lies flush with the north edge (y = 30.36 to 72.36) and the south row flush with the south edge
  (y = 0 to 42). No north and south macro share an x range.
- A pair is two macros whose pin edges face each other across a 14 um pin channel, the left one MY and the right one
  R0, which is 8.36 + 14 + 8.36 = 30.72 um. The channel holds the two bank controllers.
- Each column owns a north pair (banks ``k`` = 0 left, 1 right) and a south pair (``k`` = 2 left, 3 right), west to
  east.
- The eight pairs alternate north and south from the west. The 116.04 um left over is split into nine logic gaps of
  about 12.9 um, one at each end for the stream logic and pins and one between each two pairs. That keeps the west
  and east edges free of macros over their full height.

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
     - 12.90
     - 0, 1
   * - 1
     - 0
     - south
     - 56.51
     - 2, 3
   * - 2
     - 1
     - north
     - 100.12
     - 4, 5
   * - 3
     - 1
     - south
     - 143.73
     - 6, 7
   * - 4
     - 2
     - north
     - 187.34
     - 8, 9
   * - 5
     - 2
     - south
     - 230.95
     - 10, 11
   * - 6
     - 3
     - north
     - 274.56
     - 12, 13
   * - 7
     - 3
     - south
     - 318.17
     - 14, 15

The pair pitch is 43.61 um and the column pitch 87.22 um. In each pair the left macro sits at x0 and the right one
at x0 + 22.36. The script snaps these positions to the placement grid. The top PE of a column sits above its south
pair and beside its north pair's channel, and the bottom PE below its north pair and beside its south pair's
channel. Mesh links and bank ports share the channel that meanders between the rows. Top-row links run above the
south pairs and bottom-row links below the north pairs, and M5 to M7 may cross the macros. ``noc_rx`` and
``pkt_decode`` fill the west gap, ``out_engine`` and ``noc_tx`` the east gap, and the scheduler sits at mid-strip.
Rows beside macros that are shorter than 14 um get taps by script or a placement blockage.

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

Pins are on M4 (pitch 48 nm) and M6 (pitch 64 nm). The 72.36 um edge has about 1,500 M4 tracks, and pin density is
not a constraint.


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

That leaves about 150 ps. The column pitch of 87.22 um sets the longest hop. If placed timing misses, the fix goes
into the RTL (a narrower fire check or a shallower ALU select), never into a second cycle for ALU operations, which
the compiler cannot absorb.

Multiply (two cycles)
---------------------

Each stage has 970 - 90 - 40 - 82 = 758 ps for logic, or about 25 levels. Stage 1 has operand select (2 levels),
radix-4 Booth selection (3 levels) and two levels of 4:2 compressors that reduce the 8 partial products to two
(about 12 levels), about 17 levels in all. Stage 2 has the 32-bit carry-lookahead add (about 10 levels), the MAC add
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
sink. From mid-strip to the farthest bank is about 180 um, or 90 um a cycle. ``cfg_bus`` has one stage per column,
about 87 um a cycle.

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

The FIFO Gray pointers, the FIFO words and the reset synchronizer inputs are bounded by ``set_max_delay
-ignore_clock_latency`` of 0.9 ns, below the shorter period of 909.09 ps, with ``set_false_path -hold``. These are
the only exceptions between the clocks, and each one has its reason written beside it in the constraints.

Hold
----

Hold is checked at FF with 8 ps uncertainty. The SRAM inputs need 55 ps of hold after the derate, against a
launching clock to Q of about 37 ps. Each of the 672 macro inputs therefore needs about 25 to 60 ps of added delay,
which is 2 to 4 buffers of 16 ps each. We expect 1,300 to 2,700 hold buffers at the macros.


Clocks
======

``clk_core`` enters at mid-west. A trunk runs along the strip on M6 with double width and spacing, and each column
has its own leaf tree. Each SRAM clock pin (25 fF, about the load of 54 flop clock pins) is a tree sink with its own
buffer, balanced to its bank controller's registers. Hanging it on a leaf of 20 flops after the tree is built would
slow that leaf by about 39 ps. The targets are 30 ps of skew and 350 ps of insertion delay at SS, measured by our own
script.

``clk_noc`` has about 700 sinks, at the two ends of the strip, on one trunk along it. It is balanced so that the
port registers at both edges lie within 30 ps of the mean arrival at every corner.

The clocks are asynchronous to each other (1.0 GHz and 1.1 GHz). Every crossing goes through an asynchronous FIFO
with Gray pointers, a two-flop synchronizer or a reset synchronizer, and nothing else crosses.


Power and IR drop
=================

The grid has M1 and M2 follow-pins, M5 and M6 straps, M5 straps over the macros joined to their M4 supply bars, and
M8 and M9 straps on top, with the tile's supply pins on M9. Signals stay on M2 to M7.

The power estimate is 64 mW, of which 24 mW is in the SRAMs (1.5 mW each, the specification's figure) and 40 mW in
the logic, an estimate that the sign-off power run replaces. At 0.63 V that is 101.6 mA a rail, or about 2.4 W/mm2
over the 26,180 um2 die.

IR drop is judged at SS, 0.63 V. The limit of 3% is 18.9 mV a rail. We split it into 9.45 mV on M8 and M9 from the
feed points and 9.45 mV on M7 and below. The feed points model the chip's bump array, with the bumps of each rail at
a 40 um pitch, which puts about 9 x 2 = 18 bumps of each rail over the tile, or about 5.6 mA a bump. The drop of the
bumps and the package is the chip's and comes on top of the tile's.


Vt use
======

Flops, the clock tree and most logic are LVT. SLVT is used only where timing repair needs it and is held to 30% by
the flow, against the limit of 35% of cells. RVT is used for leakage recovery at the end.


Protocol models
===============

Two Murphi models check the protocols that could deadlock or lose order. Their results and the choices they forced
are added here when they have run.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - model
     - protocol
     - result
   * - ``proto/grant_order.m``
     - grant-order switching with three PEs fed from two columns, one through a multiply
     - not run yet
   * - ``proto/queue_grant.m``
     - queue, reservation and grant protocol with a producer and a consumer subgraph sharing a PE bank input
     - not run yet


First synthesis
===============

This table is filled from the first synthesis of the full design. The outline is then recomputed with the same
rules (0.10 um2 per logic cell is replaced by the measured area, 50% utilization, 5:1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - plan estimate
     - first synthesis
   * - synthesized cells
     - 50,500
     -
   * - flops
     - 9,000
     -
   * - standard cell area (um2)
     - 7,431
     -
   * - macro area (um2)
     - 5,618
     -
   * - core area at 50% (um2)
     - 26,097
     -
   * - outline (um)
     - 361.8 x 72.36
     -
   * - placed cells (with spares, clock tree and hold buffers)
     - 53,000 to 55,000
     -
