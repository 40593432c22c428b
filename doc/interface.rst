================================
Qinghai-CGRA tile interface
================================

This document gives everything that can be seen at the ports of ``cgra_tile``: the ports, the clocks and resets,
the packet formats, the PE configuration entry, the descriptors, the status fields, and the outcome wherever two
requests meet on one address or resource. The reasons behind these rules are in "Qinghai-CGRA tile specification".

An element is a 16-bit signed value. A word is 32 bits and holds two elements, element 0 in bits [15:0]. A bank is a
queue of 512 elements. Bank ``b`` = 4 x column + ``k``, where ``k`` = 0 and 1 are the column's north pair and
``k`` = 2 and 3 its south pair. PE index ``p`` = 4 x row + column, where row 0 is the top row (with the multipliers)
and column 0 is the west end.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_noc``
     - in
     - 1
     -
     - NoC clock, 1.1 GHz (909.09 ps), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_noc_n``
     - in
     - 1
     - async
     - NoC reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_noc``
     - inbound beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_noc``
     - inbound beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_noc``
     - last beat of an inbound packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_noc``
     - tile accepts the beat
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_noc``
     - outbound beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_noc``
     - outbound beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_noc``
     - last beat of an outbound packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_noc``
     - receiver accepts the beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 in ``clk_core`` and chain 8 in ``clk_noc``, not read by the RTL
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, tied low in the RTL and connected by scan insertion

Both streams follow AXI4-Stream with ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only. A beat is transferred in
a ``clk_noc`` cycle in which ``tvalid`` and ``tready`` are both high. Every byte of a beat is valid. Once
``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata`` and ``m_axis_tlast`` stay unchanged until the beat is
taken, unless ``rst_noc_n`` is asserted. The sender on ``s_axis`` may leave gaps between beats, and the tile may
hold ``s_axis_tready`` low at any time.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - requirement
   * - ``clk_core``
     - 1.0 GHz, running during reset
   * - ``clk_noc``
     - 1.1 GHz, running during reset, no phase or frequency relation to ``clk_core``
   * - reset pulse
     - at least 16 cycles of each clock, asserted at any time, released at any time
   * - reset order
     - either reset may be asserted alone or both together, in any order
   * - ``scan_en``
     - 0 in functional mode, 1 in shift mode (both clocks at 100 MHz)

What each reset does alone is given at the end of this document.


Stream packets
==============

A packet is a header beat followed by payload beats, and ``tlast`` marks its final beat. Bits [63:60] of the header
give its type. Header and payload bits that are not listed below are ignored on input and are 0 on output.

Elements in a payload beat are laid out as follows, the same way in both directions.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - bits
     - element
     - word
   * - [15:0]
     - e0
     - word 0 is [31:0]
   * - [31:16]
     - e1
     -
   * - [47:32]
     - e2
     - word 1 is [63:32]
   * - [63:48]
     - e3
     -


Inbound packets
===============

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - type [63:60]
     - name
     - payload
   * - 1
     - CONFIG
     - one write per beat, to a PE configuration entry or a local register
   * - 2
     - DESC
     - one bank or subgraph descriptor per beat
   * - 3
     - DATA
     - elements for the banks in the header's mask
   * - 4
     - CTRL
     - none (payload beats are ignored)
   * - other
     -
     - the packet is discarded up to and including its ``tlast``

Packets take effect in stream order. Each CONFIG and DESC beat is applied on its own, as it is decoded. Counted
from the ``clk_core`` cycle in which ``pkt_decode`` decodes it, a CONFIG, DESC or DATA write or a CTRL CLOSE reaches
column ``c`` after ``c`` + 1 cycles and the scheduler after 2. START and STOP reach the scheduler after 2 cycles, and
STATUS and CLEAR reach ``out_engine`` after 4.

CONFIG
------

The header carries only the type. Each payload beat is one write.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [58:56]
     - PE index ``p``
   * - [55:52]
     - target: 0 store entry, 1 local register R0, 2 local register R1, any other value ignored
   * - [50:48]
     - entry index (the subgraph ID), for target 0
   * - [47:0]
     - entry (target 0), see "PE configuration entry"
   * - [15:0]
     - value (targets 1 and 2)

DESC
----

The header carries only the type. Each payload beat is one descriptor, whose kind is given by bits [63:60] of the
beat. A beat of any other kind is ignored.

Bank descriptor (beat bits [63:60] = 0):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [59:56]
     - bank ``b``
   * - [1:0]
     - writer: 0 host, 1 top PE of the bank's column, 2 bottom PE, 3 none
   * - [3:2]
     - reader, same codes
   * - [12:4]
     - ``thr``, the input threshold in elements (an open queue uses max(``thr``, 65))
   * - [19:13]
     - ``wpq``, the writes per quantum, 0 to 127

Writing a bank descriptor empties and reopens the queue (head, tail, count, reservations, closed flag, packing
register) and marks the bank valid. The SRAM contents are not cleared.

Subgraph descriptor (beat bits [63:60] = 1):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [58:56]
     - subgraph ``s``
   * - [15:0]
     - input mask, bit ``b`` for bank ``b``
   * - [31:16]
     - output mask
   * - [32]
     - valid

DATA
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:60]
     - 3
   * - [26]
     - close: close every bank of the mask after this packet commits
   * - [25:16]
     - element count ``n``, 1 to 512
   * - [15:0]
     - bank mask

The payload is ceil(``n``/4) beats, and only the first ``n`` elements are used. Beats beyond these are ignored. The
words go to every bank in the mask whose writer is host, at most one word every other ``clk_core`` cycle, so DATA
enters the banks at one element per cycle. Banks in the mask with any other writer ignore the packet, close flag
included. The words become visible (the tail and count advance) only at the packet's ``tlast``, which is the commit.
A packet that ends before its ``n``-th element commits the elements it carried. An element that does not fit is
dropped and counted, counting the packet's own uncommitted elements towards the queue's 512. An element for a closed
queue is dropped and counted as well.

For example, a header of ``0x3000_0000_0065_0003`` (``n`` = 101, mask banks 0 and 1) is followed by 26 payload beats,
and the last beat carries only e100 in bits [15:0]. Both banks get 101 elements, the odd one waiting in the packing
register.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - op [59:56]
     - name
     - action
   * - 0
     - START
     - the scheduler may grant
   * - 1
     - STOP
     - no new grants, quanta already granted finish
   * - 2
     - CLOSE
     - closes the queues in the mask in header bits [15:0]. A queue with an odd count writes its half pair. A bank
       whose descriptor is not valid also gets its closed flag set, which its next descriptor write clears.
   * - 3
     - STATUS
     - ``out_engine`` sends one status packet (in B0 it also clears the sticky drop flag, see "Stepping B0")
   * - 4
     - CLEAR
     - clears the op, busy-cycle and drop counters
   * - other
     -
     - no effect


Outbound packets
================

DATA
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:60]
     - 3
   * - [59:56]
     - bank
   * - [26]
     - last: the bank is closed and this packet carries its final element
   * - [25:16]
     - element count ``k``, 1 to 28

The payload is ceil(``k``/4) beats, laid out as inbound, in queue order. Unused elements of the last beat are 0.

A bank is drained only if its descriptor is valid and its reader is host. An open bank is eligible when it holds at
least 29 elements, counting one waiting in its packing register, and at least 28 of them are in SRAM. Its drain takes
``k`` = 28, so at least one element always stays behind and a later close finds an element to carry ``last``. For
example, an open bank that receives 56 elements sends one packet of 28 and keeps the other 28 until it is closed, and
the packet sent at the close carries ``last``. A closed bank is eligible when it is not empty, and its drain takes
``k`` = min(28, elements in SRAM). The head and count advance by ``k``. The order in which eligible banks are
drained is given under "Outbound order". A bank that is closed while empty sends no packet, and the host sees the
close only in the status packet.

Status packet
-------------

The header has bits [63:60] = 5, and 6 payload beats follow (7 beats in all).

Beats 1 to 4 carry bank ``4i + j`` in bits [16j+15:16j] of beat ``i + 1``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [9:0]
     - count, 0 to 512 (elements written and not yet read, including one in the packing register). For a bank
       whose reader is host, elements already commanded for a drain are left out.
   * - [10]
     - closed
   * - [11]
     - full (count = 512)
   * - [12]
     - ``has_data``
   * - [13]
     - ``has_room``
   * - [15:14]
     - 0

Beat 5:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [31:0]
     - op counter
   * - [63:32]
     - busy-cycle counter

Beat 6:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [7:0]
     - ready vector, bit ``s`` for subgraph ``s``
   * - [10:8]
     - current subgraph ID (last granted)
   * - [11]
     - running
   * - [12]
     - sticky drop flag of B0 (0 in A0), see "Stepping B0"
   * - [15:13]
     - 0
   * - [31:16]
     - drop counter
   * - [63:32]
     - 0

Each field is sampled when its beat is written into the outbound FIFO, so the beats of one packet are not a single
snapshot. A testbench compares a field only where it cannot change during the packet.

Counters and state
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - field
     - meaning
     - cleared by
   * - op counter
     - firings of enabled entries in all eight PEs (up to 8 a cycle), 32 bits, wraps
     - core reset, CLEAR
   * - busy-cycle counter
     - ``clk_core`` cycles in which the scheduler is running and a column has a grant pending or a grant was decided
       within the last 4 cycles, which covers the grant on its way to the columns; 32 bits, wraps
     - core reset, CLEAR
   * - drop counter
     - ``clk_core`` cycles in which at least one bank dropped an element (full or closed), 16 bits, saturates at
       65,535
     - core reset, CLEAR
   * - running
     - 1 after START, 0 after STOP
     - core reset
   * - ready vector
     - the scheduler's registered readiness of each subgraph
     - core reset
   * - current ID
     - ID of the last grant, 0 until the first grant
     - core reset
   * - ``has_data``
     - open queue: count - ``rsv_data`` >= max(``thr``, 65). Closed queue: count - ``rsv_data`` > 0.
     - descriptor write, core reset
   * - ``has_room``
     - 512 - count - ``rsv_room`` >= ``wpq``
     - core reset

A single word of two elements dropped by several banks in one cycle adds one to the drop counter. In normal use, with
the host keeping its credits, the counter stays 0, and it serves to show that something was dropped. A bank whose
descriptor is not valid reports ``has_data`` = 0 and ``has_room`` = 0, and a subgraph that names such a bank is never
ready.

The reservations ``rsv_data`` and ``rsv_room`` are not visible at the ports. They follow the rules of section
"Scratchpad queues" of "Qinghai-CGRA tile specification". At a grant, an input bank reserves 64 elements if it is
open and min(64, count - ``rsv_data``) if it is closed, and an output bank reserves ``wpq``.

Outbound order
--------------

``out_engine`` decides one drain at a time and writes one packet at a time, and ``noc_tx`` puts a packet on
``m_axis`` only when all its beats are in its FIFO. Packets therefore leave in the order in which their drains were
decided, and the packets of one bank carry its elements in queue order.

Drain decisions are at least 7 ``clk_core`` cycles apart, and a drain is decided only when ``noc_tx`` has room for
the whole packet. At most two drains are in flight, and two only of one bank. A drain that is decided while the words
of the previous drain of the same bank are still being read is called a follow-up. Each decision takes a bank by
these rules:

1. The bank drained last is taken again if it is still eligible and its last drain was not a follow-up.
2. Otherwise the first eligible bank after it is taken, counting upward from the bank drained last and wrapping from
   15 to 0. The bank drained last comes after all others.

After a core reset the tile acts as if bank 15 had been drained last, not by a follow-up. A NoC reset leaves the
rotation as it is. Whether a drain is a follow-up depends on timing, so the number of packets that one bank sends in
a row is free. At ``m_axis`` the rules give two orders that hold whatever the timing:

- When a DATA packet of bank ``b`` is followed by one of another bank ``c``, no bank after ``b`` and before ``c`` in
  the rotation was eligible when ``c`` was decided.
- When a DATA packet of bank ``c`` follows one of another bank, the next DATA packet also comes from ``c`` if ``c``
  was still eligible when that next drain was decided.

For example, banks 2, 7 and 12 hold 100 elements each, bank 7 was drained last by a follow-up, and ``m_axis``
takes every beat. The packets then come from banks 12, 12, 2, 2, 7, 7, 12, 2, 7, and each bank keeps 16 elements.
With a slow ``m_axis`` a drain is often finished before the next one can be decided, so the next drain of the same
bank is no follow-up and runs of three or more packets of one bank appear. Note that a bank that the host keeps
eligible can then hold back every other bank for as long as it stays eligible.

A STATUS request reaches ``out_engine`` 4 ``clk_core`` cycles after it is decoded. From then on no drain is decided
until the status packet has been written. The status packet is written once every drain already decided has been
written and ``noc_tx`` has room for its 7 beats. It therefore follows every packet decided before the request
reached ``out_engine`` (the packets already in ``noc_tx`` and at most two drains of one bank) and comes before every
drain decided after that. For example, with ``m_axis`` stalled and ``noc_tx`` holding two drain packets, the status
packet of a request sent during the stall leaves third. Status packets do not move the rotation.


PE configuration entry
======================

Each PE has 8 entries of 48 bits, one per subgraph ID.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [0]
     - ``en``: the entry uses this PE
   * - [4:1]
     - op (table below)
   * - [7:5]
     - source of operand A: 0 bank input, 1 vertical input, 2 west input, 3 east input, 4 R0, 5 R1, 6 immediate, 7 zero
   * - [10:8]
     - source of operand B, same codes
   * - [12:11]
     - bank output: 0 none, 1 result, 2 operand A
   * - [14:13]
     - vertical output, same codes
   * - [16:15]
     - west output, same codes
   * - [18:17]
     - east output, same codes
   * - [20:19]
     - ``wreg``: 0 none, 1 R0, 2 R1
   * - [21]
     - ``wsrc``: 0 result, 1 operand B (ignored for MAC, which writes its sum)
   * - [23:22]
     - bank ``k`` (0 to 3) of the PE's own column, for the bank output
   * - [24]
     - steer: the bank write goes to bank ``k`` if result bit 0 is 1, else to bank ``k`` XOR 1
   * - [40:25]
     - immediate
   * - [47:41]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - op
     - result (A and B signed 16-bit, results wrap to 16 bits)
   * - 0
     - ADD
     - A + B
   * - 1
     - SUB
     - A - B
   * - 2
     - AND
     - A AND B
   * - 3
     - OR
     - A OR B
   * - 4
     - XOR
     - A XOR B
   * - 5
     - SHL
     - A shifted left by B[3:0]
   * - 6
     - SHRA
     - A shifted right arithmetically by B[3:0]
   * - 7
     - MIN
     - the smaller of A and B
   * - 8
     - MAX
     - the larger of A and B
   * - 9
     - CLT
     - 1 if A < B, else 0
   * - 10
     - CEQ
     - 1 if A = B, else 0
   * - 11, 15
     - PASS
     - A
   * - 12
     - MUL
     - bits [15:0] of A x B
   * - 13
     - MULH
     - bits [30:15] of A x B (Q15). For example, 0x4000 x 0x4000 gives 0x2000, and 0x8000 x 0x8000 gives 0x8000.
   * - 14
     - MAC
     - R[``wreg``] + bits [15:0] of A x B, written to R[``wreg``]

MUL, MULH and MAC are executed only in the top row. An entry with ``en`` = 1 that reads no input (no source from 0
to 3), or that holds a multiply in the bottom row, is treated as ``en`` = 0. A token sent to the west output of
column 0 or the east output of column 3 is dropped.

A steered write sends the element (result or operand A, as the bank output selects) to one bank of the pair and
delivers its ``eoq`` and ``last`` to both. For example, an entry with op CLT, A from the bank input, B the immediate
1000, bank output operand A, ``k`` = 2 and steer 1 writes each element below 1000 into bank 2 and every other element
into bank 3.


Firing, quanta and grants
=========================

These rules decide which results appear and in what order. The timing within them is free, except where a cycle
count is given.

- A PE fires the active entry when every input it reads holds a head token with the active ID, every output it
  writes can accept a token, and no hazard holds. A firing takes one token from each input it reads (one token for
  an input read as both A and B), and gives one token to each selected output with the active ID, ``eoq`` = AND and
  ``last`` = OR of the tokens taken. The firing that takes ``eoq`` ends the quantum at that PE.
- An ALU result reaches the receiving buffer in the next cycle. A multiply result takes two cycles.
- An ALU firing waits while a multiply result for one of its outputs is in the pipeline. A firing that reads R0 or
  R1 as an operand, and an ALU firing that writes one, wait while a multiply that writes that register is in the
  pipeline. A multiply that writes the same register does not wait.
- Local registers are written by a firing (``wreg``) and by CONFIG, and are shared by all IDs.
- A subgraph is ready when the scheduler is running, its descriptor is valid, its input mask is not 0, every input
  bank has data and every output bank has room. A0 grants the lowest-numbered ready subgraph. B0 keeps the current
  one while it is ready (see "Stepping B0").
- At a grant, each ``col_port`` lane takes the bank of its column that is in the input mask and names the lane as
  reader, reads that quantum's elements in queue order and injects them with the granted ID, ``eoq`` on the last of
  the quantum and ``last`` on the final element of a closed queue.
- A PE bank write carrying ``last`` closes the bank.
- A bank that is empty when it closes delivers no ``last``. If a PE reads it, the subgraph that reads it is never
  granted again, and the end of the stream shows only in the status packet (closed = 1, count = 0).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - writer and reader of one bank in one cycle (host DATA, PE writes, col_port reads, drains)
     - they share the port, and the order between them is free. A reader only sees committed elements, and the data
       order is not affected.
   * - DATA word to a full bank
     - the element is dropped and counted, the stream goes on, and the other banks of the mask take the word
   * - DATA word to a closed bank
     - dropped and counted
   * - PE write to a full bank
     - the write waits until there is room
   * - PE write to a closed bank
     - dropped and counted
   * - CONFIG write to a store entry whose ID is granted or active
     - the quantum that is running keeps the copy in its active-entry register. Each later quantum of that ID uses
       the old or the new entry, whichever was in the store when its entry was loaded, never a mix.
   * - CONFIG write to R0 or R1 in the cycle that a firing writes it
     - the CONFIG write wins
   * - CONFIG write to R0 or R1 while a multiply that writes it is in the pipeline
     - the multiply's value, written when it leaves the pipeline, replaces the CONFIG value
   * - bank descriptor written while a grant or a drain of that bank is outstanding or the bank is eligible for a
       drain
     - not allowed, and the outcome is not specified. The host writes a bank descriptor only while the bank is idle.
       A bank that the host reads is idle once a status packet shows it closed with count 0, or open with fewer than
       29 elements and no further writes to come.
   * - subgraph descriptor written while the scheduler runs
     - applies to the grants decided after it reaches the scheduler. Quanta already granted keep the masks they were
       granted with. Whether a grant decided in the cycle of the write sees it is free.
   * - DESC or CONFIG packet and a DATA packet for the same bank
     - stream order
   * - several banks eligible for a drain
     - taken one at a time by the rotation of "Outbound order"
   * - STATUS request while drains are in flight or eligible
     - the drains decided before the request reached ``out_engine`` are written first, then the status packet, then
       any other drain (see "Outbound order")
   * - STATUS request while an earlier one has not started its packet
     - one status packet is sent for both. The host waits for the status packet before it sends the next request.
   * - CTRL CLOSE, DATA close flag and a PE write with ``last`` on one bank
     - the first to reach the bank closes it. Later closes have no effect, and later writes are dropped and counted.
       The DATA close flag acts after that packet's commit.
   * - CTRL CLOSE and a PE write in the same cycle
     - the order is free: the element is either written before the close or dropped
   * - STOP and grants
     - a grant that has left the scheduler finishes. Whether a grant decided in the cycle the STOP arrives is issued
       is free. No grant is issued after that until START.
   * - START while running, STOP while stopped
     - no effect
   * - CLEAR and a counter increment in the same cycle
     - CLEAR wins, and the increment is lost
   * - drop in the cycle in which a status packet reads the sticky flag (B0)
     - the flag stays set, and the next status packet reports the drop
   * - current subgraph and a lower-numbered one both ready at a grant decision (B0)
     - the current subgraph is granted


Host credit rule
================

For each bank that it writes, the host may send at most 512 minus the count of the last status packet, minus the
elements it has sent to that bank since the STATUS request of that packet. A DATA packet counts against every bank in
its mask. A host that keeps this rule never has an element dropped for a full bank.


Resets
======

No port accepts a transfer while the logic behind it is in reset. Behind ``s_axis`` is ``noc_rx``, and behind
``m_axis`` is ``noc_tx``, both of which are reset by ``rst_noc_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_core_n`` alone
     - ``rst_noc_n`` alone
   * - ``s_axis_tready``
     - falls 2 to 3 ``clk_noc`` cycles after the assertion, from a ``clk_noc`` register
     - falls as soon as the reset is asserted
   * - rise of ``s_axis_tready``
     - low at the first three ``clk_noc`` edges after both resets are released, high from the fourth
     - low at the first three ``clk_noc`` edges after both resets are released, high from the fourth
   * - inbound beats
     - beats accepted before ``tready`` falls are discarded. After the release, the rest of the packet in progress
       is dropped up to and including its ``tlast``, and the next beat is a header.
     - the FIFO is emptied. The first beat accepted after the release is a header.
   * - inbound packet being decoded
     - ``pkt_decode`` is reset
     - abandoned. Its DATA words leave no trace (tail, count and packing register are as before the packet). CONFIG
       and DESC beats already applied stay applied. A DATA packet whose ``tlast`` beat had already left ``noc_rx``
       when the reset reached ``clk_core`` is committed whole.
   * - writes already decoded, on their way along the strip
     - A CONFIG write is applied if the reset is asserted no earlier than two ``clk_core`` cycles before the cycle
       in which the write reaches its PE's column (counted as in "Inbound packets"), and lost if the reset is
       asserted earlier. A lost write leaves the entry or register as it was. Every other write and CTRL operation
       not yet applied is lost, and a STATUS request not yet served gets no status packet.
     - applied as if there were no reset
   * - ``m_axis_tvalid``
     - not affected. Published packets finish by the AXI4-Stream rules.
     - falls as soon as the reset is asserted
   * - outbound packets
     - the packet ``out_engine`` was writing is dropped
     - published packets, the packet being written and every drain already commanded (at most two, of one bank) are
       lost whole, whether or not their elements were read. A STATUS request not yet served is dropped.
   * - PE buffers, grant queues and multiply pipelines, ``col_port`` lanes, bank pointers, counts, reservations,
       closed flags, descriptor valid bits
     - cleared
     - not affected
   * - scheduler
     - ``running`` = 0, subgraph descriptor valid bits cleared
     - not affected
   * - counters
     - cleared
     - not affected
   * - configuration stores, R0, R1, SRAM contents
     - kept
     - kept

With both resets asserted, everything listed under either reset is reset. The rise of ``s_axis_tready`` at the
fourth edge after the later release comes from two synchronizer stages and the ``clk_noc`` register that drives the
port, which is itself held by the synchronized reset. In silicon a first synchronizer stage that misses the release
adds one cycle, so a host must not rely on the exact edge. A simulation has no such miss. Each reset reaches every
register of a clock domain at one edge of that clock, through two synchronizer stages; the two cycles in the CONFIG
row above are these stages, and in silicon a first stage that misses the assertion adds one. A host must not rely on
which writes of a CONFIG packet cut by a core reset were applied, and it sends that packet again after the
release.


Stepping B0
===========

B0 differs from A0 in the grant rule and in a sticky drop flag. Everything else in this document holds for both
steppings.

Grant rule
----------

The scheduler decides a grant at most every 7 ``clk_core`` cycles and only while every column has grant credit, so
in steady state it decides once per quantum, about a quantum ahead of the PEs. This decision is the 64-token
boundary. A0 grants the lowest-numbered ready subgraph at every decision. B0 grants the current subgraph (the ID of
the last grant, field current ID of status beat 6) again if it is ready, and otherwise the lowest-numbered ready
subgraph, which then becomes the current one. Only readiness at the decision counts:

- The current subgraph stays ready while a lower-numbered one also becomes ready. B0 keeps granting the current
  subgraph, and A0 switches to the lower-numbered one.
- The current subgraph stops being ready at the boundary, for example because the grant just decided took its last
  full quantum of data. Both steppings grant the lowest-numbered ready subgraph. In B0 that subgraph then keeps the
  array while it stays ready, even when the old one becomes ready again.
- The current subgraph becomes not ready in the middle of a quantum. The quantum already granted runs to its end
  and is never cut short. If the subgraph is ready again at the next decision it is kept, else the lowest-numbered
  ready subgraph is granted.
- STOP and START leave the current ID as it is. A core reset sets it to 0.

For example, subgraph 1 was granted last and the scheduler is stopped. Open input queues hold 192 elements for
subgraph 0, 256 for subgraph 1 and 128 for subgraph 2, which give 2, 3 and 1 quanta. After START, B0 grants 1, 1, 1,
0, 0, 2 and A0 grants 0, 0, 1, 1, 1, 2.

Sticky drop flag
----------------

B0 reports a sticky drop flag in bit 12 of status beat 6, which A0 holds at 0.

- The flag is set by every drop: a DATA element at a full or a closed bank, and a PE write to a closed bank. It is
  set in the same cycle as the drop counter counts the drop.
- A status packet reads the flag and clears it. The flag is sampled when beat 6 is written into ``noc_tx`` and
  cleared in that cycle.
- A drop counted in the cycle of that read is in neither the flag nor the drop counter of that packet, and the flag
  stays set. Every drop is therefore reported by exactly one status packet, the first one whose beat 6 is written
  after the drop is counted.
- CLEAR clears the drop counter and leaves the flag.
- A core reset alone clears the flag. A NoC reset alone keeps it, with one hazard: a status packet that the NoC reset
  destroys after its beat 6 was written has already cleared the flag, so the drops it reported are lost to the host.
  A STATUS request that the NoC reset drops before its packet starts leaves the flag as it is.

For example, a host sends a STATUS request and, soon after, one word to a full bank. If the drop is counted before
beat 6 is written, that packet has the flag set and a drop counter one higher, and the next packet has the flag
clear. If it is counted in the cycle of beat 6 or later, that packet has the flag clear and the next one has it set.


Inputs outside the contract
===========================

The outcome of these inputs is not specified, and a testbench does not drive them. A core reset returns the tile to
a known state after any of them.

- a DATA packet with ``n`` = 0 or ``n`` above 512
- an output select or ``wreg`` of 3
- a MAC entry with ``wreg`` = 0
- a mapping that breaks the contract in section "Grant order and the mapping contract" of "Qinghai-CGRA tile
  specification", for example two input banks for one lane or more writes in a quantum than ``wpq``
- a bank descriptor written while a grant or a drain of that bank is outstanding or the bank is eligible for a drain
