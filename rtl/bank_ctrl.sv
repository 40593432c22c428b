// Controller for one scratchpad bank: a circular queue of element pairs in one
// single-port SRAM, packed two to a word through a packing register. The queue
// is kept as positions rather than counts. Head, tail and the committed tail give
// the count, the uncommitted host words and the host room, and a claim position
// ahead of the head marks the data already granted to quanta or owed to drain
// commands. Host DATA words become visible only at the commit of their packet,
// so an abort restores the tail and packing register from their committed copies.
// The port alternates between writer and reader, except that host words, which
// cannot be held back, always take it.
module bank_ctrl
  import cgra_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  input  cfg_t            cfg,
  input  host_wr_t        host_wr,
  input  logic            grant_input,
  input  logic            grant_output,

  // PE writes, [0] top, [1] bottom
  input  bank_wr_t [1:0]  pe_wr,
  input  logic     [1:0]  pe_wr_valid,
  output logic            pe_wr_ready,

  // reads for col_port
  output logic [1:0]      reader,
  input  logic            rd_req,
  output logic            rd_ack,
  output logic            rd_final,

  // drain
  input  logic            drain_start,
  input  logic [4:0]      drain_count,

  // read response, in the cycle after the SRAM access
  output logic            rsp_valid,
  output logic            rsp_drain,
  output logic            rsp_offset,
  output logic            rsp_two,
  output logic            rsp_eoq,
  output logic            rsp_last,
  output logic [31:0]     rdata,

  // status
  output logic            has_data,
  output logic            has_room,
  output logic [9:0]      count,
  output logic            closed,
  output logic            full,
  output logic            drop,
  output logic [9:0]      drain_avail,
  output logic            drain_en
);

  localparam logic [1:0] LOCAL = 2'(INDEX % 4);
  localparam logic [9:0] CAPACITY = 10'd512;

  // descriptor
  logic       descriptor_valid;
  logic [1:0] writer;
  logic [8:0] threshold;
  logic [6:0] writes_per_quantum;
  logic       descriptor_write;
  logic       close_command;
  logic       restart;
  logic       descriptor_clk;

  assign descriptor_write = cfg.valid && (cfg.kind == CFG_DESC) && (cfg.data[63:60] == 4'd0) &&
                            (cfg.data[59:56] == 4'(INDEX));
  assign close_command    = cfg.valid && (cfg.kind == CFG_CLOSE) && cfg.data[INDEX];
  assign restart          = rst || descriptor_write;

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (restart),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  // The threshold is kept as written. The floor of 65 is applied in the compare.
  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      descriptor_valid   <= 1'b0;
      writer             <= PORT_NONE;
      reader             <= PORT_NONE;
      threshold          <= 9'd0;
      writes_per_quantum <= 7'd0;
    end else begin
      descriptor_valid   <= 1'b1;
      writer             <= cfg.data[1:0];
      reader             <= cfg.data[3:2];
      threshold          <= cfg.data[12:4];
      writes_per_quantum <= cfg.data[19:13];
    end
  end

  logic host_writer;
  logic pe_reader;
  logic drain_reader;

  assign host_writer  = descriptor_valid && (writer == PORT_HOST);
  assign pe_reader    = descriptor_valid && ((reader == PORT_TOP) || (reader == PORT_BOT));
  assign drain_reader = descriptor_valid && (reader == PORT_HOST);

  // queue positions, modulo twice the capacity so that full and empty differ
  logic [9:0]  head;
  logic [9:0]  tail;
  logic [9:0]  tail_committed;
  logic [9:0]  claim;
  logic        held;
  logic        held_committed;
  logic [15:0] held_data;
  logic [9:0]  elements;
  logic        queue_full;

  assign elements   = tail_committed - head;
  assign queue_full = (tail_committed == {~head[9], head[8:0]});

  // write register and port arbitration
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_grant;
  logic        read_grant;

  // host words
  logic       host_hit;
  logic       host_room_none;
  logic       host_room_one;
  logic [1:0] host_offered;
  logic [1:0] host_accepted;
  logic       host_drop;
  logic       commit;
  logic       abort;

  assign host_hit     = host_writer && host_wr.valid && host_wr.mask[INDEX];
  assign host_offered = host_wr.two ? 2'd2 : 2'd1;
  assign commit       = host_writer && host_wr.commit;
  assign abort        = host_writer && host_wr.abort;

  always_comb begin
    if (!host_hit || closed || host_room_none) begin
      host_accepted = 2'd0;
    end else if (host_room_one) begin
      host_accepted = 2'd1;
    end else begin
      host_accepted = host_offered;
    end
  end

  assign host_drop = host_hit && (host_accepted != host_offered);

  // PE write buffer
  bank_wr_t   pe_selected;
  logic       pe_selected_valid;
  logic       pe_element;
  logic       pe_push;
  logic       writer_top;
  logic       writer_bot;

  assign writer_top        = descriptor_valid && (writer == PORT_TOP);
  assign writer_bot        = descriptor_valid && (writer == PORT_BOT);
  assign pe_selected       = (pe_wr[0] & {$bits(bank_wr_t){writer_top}}) | (pe_wr[1] & {$bits(bank_wr_t){writer_bot}});
  assign pe_selected_valid = (writer_top && pe_wr_valid[0]) || (writer_bot && pe_wr_valid[1]);

  // A steered write enters both banks of the pair with its eoq and last, and
  // only the selected one takes the element.
  assign pe_push    = pe_selected_valid &&
                      ((pe_selected.bank == LOCAL) || (pe_selected.steer && (pe_selected.bank == (LOCAL ^ 2'd1))));
  assign pe_element = !pe_selected.steer || (pe_selected.cond == (pe_selected.bank == LOCAL));

  typedef struct packed {
    logic        element;
    logic [15:0] data;
    logic        eoq;
    logic        last;
  } pe_entry_t;

  pe_entry_t  buffer_head;
  pe_entry_t  buffer_tail;
  pe_entry_t  buffer_in;
  logic       buffer_head_valid;
  logic       buffer_tail_valid;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic       pe_pop;
  logic       pe_absorb;
  logic       pe_drop;
  logic       pe_eoq;
  logic       pe_last;

  assign buffer_in.element = pe_element;
  assign buffer_in.data    = pe_selected.data;
  assign buffer_in.eoq     = pe_selected.eoq;
  assign buffer_in.last    = pe_selected.last;

  assign buffer_count      = 2'(buffer_head_valid) + 2'(buffer_tail_valid);
  assign buffer_count_next = buffer_count + 2'(pe_push) - 2'(pe_pop);

  // A PE write to a full queue waits, one to a closed queue is dropped.
  assign pe_absorb = buffer_head_valid && buffer_head.element && !closed && !queue_full &&
                     (!held || !write_valid);
  assign pe_drop   = buffer_head_valid && buffer_head.element && closed;
  assign pe_pop    = buffer_head_valid && (!buffer_head.element || closed || pe_absorb);
  assign pe_eoq    = pe_pop && buffer_head.eoq;
  assign pe_last   = pe_pop && buffer_head.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head_valid <= 1'b0;
      buffer_tail_valid <= 1'b0;
      pe_wr_ready       <= 1'b0;
    end else begin
      buffer_head_valid <= (buffer_count_next != 2'd0);
      buffer_tail_valid <= (buffer_count_next == 2'd2);
      pe_wr_ready       <= (buffer_count_next != 2'd2);
    end
  end

  logic buffer_head_clk;
  logic buffer_tail_clk;

  clock_gate u_buffer_head_gate (
    .clk     (clk),
    .en      (!buffer_head_valid || pe_pop),
    .test_en (test_en),
    .gclk    (buffer_head_clk)
  );

  clock_gate u_buffer_tail_gate (
    .clk     (clk),
    .en      (pe_push),
    .test_en (test_en),
    .gclk    (buffer_tail_clk)
  );

  // The head takes the tail entry or the new write, and is cleared otherwise.
  // Selects that are not complements map to one AND-OR cell a bit.
  logic take_tail;
  logic take_new;

  assign take_tail = buffer_tail_valid;
  assign take_new  = !buffer_tail_valid && pe_push;

  always_ff @(posedge buffer_head_clk) begin
    buffer_head <= (buffer_tail & {$bits(pe_entry_t){take_tail}}) | (buffer_in & {$bits(pe_entry_t){take_new}});
  end

  always_ff @(posedge buffer_tail_clk) begin
    buffer_tail <= buffer_in;
  end

  // Packing. A PE writer brings one element a cycle, so it only ever pairs
  // with the packing register, and the host brings one or two. The packing
  // register is a pair of registers: one keeps the committed element while the
  // other takes new ones, and an abort switches back instead of copying. The
  // data selects are AND-OR terms whose selects are not complements, which
  // saves two cells a bit over a multiplexer.
  logic [1:0]  in_count;
  logic [15:0] host_first;
  logic [15:0] host_second;
  logic        pe_writer;
  logic        host_held;
  logic        host_empty;
  logic        pair_write;
  logic        flush;
  logic        held_next;
  logic [9:0]  tail_next;
  logic [15:0] held_new;
  logic [31:0] pair_data;
  logic        load;
  logic        working;
  logic        safe;
  logic [1:0]  held_select;
  logic [1:0][15:0] held_pair;

  assign in_count    = host_writer ? host_accepted : 2'(pe_absorb);
  assign host_first  = host_wr.data[15:0];
  assign host_second = host_wr.data[31:16];
  assign pe_writer   = writer_top || writer_bot;
  assign host_held   = host_writer && held;
  assign host_empty  = host_writer && !held;

  assign pair_write = (in_count == 2'd2) || ((in_count == 2'd1) && held);

  // A closed queue writes its half pair. Its upper element is never read.
  assign flush = closed && held && !write_valid && (in_count == 2'd0);

  always_comb begin
    held_next = held;
    if (flush) begin
      held_next = 1'b0;
    end else if (in_count == 2'd1) begin
      held_next = !held;
    end
  end

  assign held_select = {held && working, held && !working};
  assign held_data   = (held_pair[0] & {16{held_select[0]}}) | (held_pair[1] & {16{held_select[1]}});

  assign pair_data[15:0]  = held_data | (host_first & {16{host_empty}});
  assign pair_data[31:16] = (buffer_head.data & {16{pe_writer}}) | (host_first & {16{host_held}}) |
                            (host_second & {16{host_empty}});

  // The value matters only when an element is left over, and then it is the right one.
  assign held_new  = (buffer_head.data & {16{pe_writer}}) | (host_second & {16{host_held}}) |
                     (host_first & {16{host_empty}});
  assign tail_next = tail + 10'(in_count);

  // A new pair goes to the SRAM in the next cycle when it wins the port, else it
  // waits in the write register. Its data register drives the macro directly,
  // so no new pair is formed while an older one is waiting.
  logic       new_write;
  logic       write_request;
  logic       write_clk;

  assign new_write     = pair_write || flush;
  assign write_request = write_valid || new_write;

  always_ff @(posedge clk) begin
    if (restart) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_request && !write_grant;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (new_write),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= tail[8:1];
    write_data    <= pair_data;
  end

  // Reads work through a queue of segments: the quanta granted to a PE reader,
  // or the drain commands of a host reader, at most two of them. Only the newest
  // segment can be shorter than a full quantum, so the queue keeps a count, the
  // length left in the oldest and the length of the newest.
  logic [2:0] segment_count;
  logic [2:0] segment_count_popped;
  logic [6:0] segment_left;
  logic [6:0] segment_final;
  logic [6:0] segment_length;
  logic       segment_push;
  logic       segment_pop;
  logic       segment_clk;
  logic       read_wanted;
  logic       read_hazard;
  logic       read_request;
  logic       read_priority;
  logic       read_two;
  logic [1:0] read_size;
  logic [9:0] head_step;
  logic       read_end;
  logic       read_last;
  logic       data_grant;
  logic       room_grant;
  logic [6:0] grant_quantum;

  assign read_wanted = (segment_count != 3'd0) && (drain_reader || (pe_reader && rd_req));

  // Never read a word whose data is still in the write or packing register.
  assign read_hazard = (write_valid && (write_address == head[8:1])) || (held && (tail[8:1] == head[8:1]));

  assign read_request = read_wanted && !read_hazard;
  assign write_grant  = write_request && (!read_request || host_writer || !read_priority);
  assign read_grant   = read_request && !write_grant;

  assign read_two  = !head[0] && (segment_left[6:1] != 6'd0);
  assign read_size = read_two ? 2'd2 : 2'd1;
  assign head_step = head + 10'(read_size);
  assign read_end  = (segment_left == 7'(read_size));
  assign read_last = closed && (tail_committed == head_step);

  assign rd_ack   = read_grant && pe_reader;
  assign rd_final = read_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_priority <= 1'b0;
    end else if (write_grant) begin
      read_priority <= 1'b1;
    end else if (read_grant) begin
      read_priority <= 1'b0;
    end
  end

  assign data_grant     = descriptor_valid && grant_input;
  assign room_grant     = descriptor_valid && grant_output;
  assign segment_push   = data_grant || drain_start;
  assign segment_length = (grant_quantum & {7{data_grant}}) | (7'(drain_count) & {7{drain_start}});
  assign segment_pop    = read_grant && read_end;

  assign segment_count_popped = segment_count - 3'(segment_pop);

  always_ff @(posedge clk) begin
    if (restart) begin
      segment_count <= 3'd0;
    end else begin
      segment_count <= segment_count_popped + 3'(segment_push);
    end
  end

  clock_gate u_segment_gate (
    .clk     (clk),
    .en      (segment_push || read_grant),
    .test_en (test_en),
    .gclk    (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (segment_push && (segment_count_popped == 3'd0)) begin
      segment_left <= segment_length;
    end else if (segment_pop) begin
      segment_left <= (segment_count_popped == 3'd1) ? segment_final : 7'(QUANTUM);
    end else if (read_grant) begin
      segment_left <= segment_left - 7'(read_size);
    end
    if (segment_push) begin
      segment_final <= segment_length;
    end
  end

  // head and claim; the data between them is granted or owed to a drain
  logic       head_clk;
  logic       claim_clk;
  logic [9:0] claim_drain;
  logic [9:0] unclaimed;
  logic [9:0] available;
  logic       other_reader;

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (restart || read_grant),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (restart) begin
      head <= 10'd0;
    end else begin
      head <= head_step;
    end
  end

  clock_gate u_claim_gate (
    .clk     (clk),
    .en      (restart || segment_push),
    .test_en (test_en),
    .gclk    (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    if (restart) begin
      claim <= 10'd0;
    end else begin
      claim <= claim + 10'(segment_length);
    end
  end

  // A drain reads what it claimed, so for a host reader every element counts
  // as available.
  assign claim_drain   = claim + (drain_start ? 10'(drain_count) : 10'd0);
  assign unclaimed     = tail_committed - claim_drain;
  assign other_reader  = descriptor_valid && (reader != PORT_HOST);
  assign available     = (elements & {10{drain_reader}}) | (unclaimed & {10{other_reader}});
  assign grant_quantum = (closed && (available < 10'(QUANTUM))) ? available[6:0] : 7'(QUANTUM);

  // Room reservations: rsv_room + wpq is kept as whole quanta reserved
  // (a multiple of wpq) plus what is left of the oldest quantum, which counts
  // down with its writes and is released at its eoq.
  logic [9:0] room_quanta;
  logic [6:0] quantum_room;
  logic       quantum_end;
  logic       quanta_clk;
  logic       quantum_room_clk;

  // an eoq without a reservation (a steered pair's other bank) releases nothing
  assign quantum_end = pe_eoq && (room_quanta != 10'd0);

  clock_gate u_quanta_gate (
    .clk     (clk),
    .en      (restart || (room_grant != quantum_end)),
    .test_en (test_en),
    .gclk    (quanta_clk)
  );

  always_ff @(posedge quanta_clk) begin
    if (restart) begin
      room_quanta <= 10'd0;
    end else if (room_grant) begin
      room_quanta <= room_quanta + 10'(writes_per_quantum);
    end else begin
      room_quanta <= room_quanta - 10'(writes_per_quantum);
    end
  end

  clock_gate u_quantum_room_gate (
    .clk     (clk),
    .en      (restart || pe_eoq || (pe_absorb && (quantum_room != 7'd0))),
    .test_en (test_en),
    .gclk    (quantum_room_clk)
  );

  always_ff @(posedge quantum_room_clk) begin
    if (restart) begin
      quantum_room <= rst ? 7'd0 : cfg.data[19:13];
    end else if (pe_eoq) begin
      quantum_room <= writes_per_quantum;
    end else begin
      quantum_room <= quantum_room - 7'd1;
    end
  end

  // tail, packing register and their committed copies
  logic close_now;
  logic commit_step;
  logic tail_clk;
  logic committed_clk;

  assign close_now   = close_command || pe_last || (commit && host_wr.close && host_wr.mask[INDEX]);
  assign commit_step = !abort && (commit || !host_writer || flush);

  always_ff @(posedge clk) begin
    if (restart) begin
      held   <= 1'b0;
      closed <= 1'b0;
    end else begin
      held <= abort ? held_committed : held_next;
      if (close_now) begin
        closed <= 1'b1;
      end
    end
  end

  clock_gate u_tail_gate (
    .clk     (clk),
    .en      (restart || abort || (in_count != 2'd0)),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (restart) begin
      tail <= 10'd0;
    end else begin
      tail <= (tail_committed & {10{abort}}) | (tail_next & {10{load}});
    end
  end

  clock_gate u_committed_gate (
    .clk     (clk),
    .en      (restart || commit_step),
    .test_en (test_en),
    .gclk    (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (restart) begin
      tail_committed <= 10'd0;
      held_committed <= 1'b0;
    end else begin
      tail_committed <= tail_next;
      held_committed <= held_next;
    end
  end

  // New elements go to the register that does not hold the committed one.
  assign load = !abort && (in_count != 2'd0);

  always_ff @(posedge clk) begin
    if (restart) begin
      working <= 1'b0;
      safe    <= 1'b0;
    end else begin
      if (abort) begin
        working <= safe;
      end else if (load) begin
        working <= !safe;
      end
      if (commit_step) begin
        safe <= load ? !safe : working;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    logic slot_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (load && (safe == (slot == 0))),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_pair[slot] <= held_new;
    end
  end

  // Host room of 0 or 1 element, found by comparing positions, which keeps a
  // subtract out of the path into the SRAM port
  logic [9:0] head_wrapped;

  assign head_wrapped   = {~head[9], head[8:0]};
  assign host_room_none = (tail == head_wrapped);
  assign host_room_one  = (tail + 10'd1 == head_wrapped);

  // SRAM; the address is only looked at with the enable
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= read_grant || write_grant;
      sram_write  <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= (write_address & {8{write_grant && write_valid}}) | (tail[8:1] & {8{write_grant && !write_valid}}) |
                    (head[8:1] & {8{read_grant}});
  end

  sram_256x32 u_sram (
    .clk     (clk),
    .ce      (sram_enable),
    .we      (sram_write),
    .addr    (sram_address),
    .wdata   (write_data),
    .rdata   (rdata),
    .test_en (test_en)
  );

  // read response pipeline; the tags are only looked at with their valid bit
  typedef struct packed {
    logic valid;
    logic drain;
    logic offset;
    logic two;
    logic eoq;
    logic last;
  } read_tag_t;

  read_tag_t access_tag;
  read_tag_t response_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_tag.valid   <= 1'b0;
      response_tag.valid <= 1'b0;
    end else begin
      access_tag.valid   <= read_grant;
      response_tag.valid <= access_tag.valid;
    end
  end

  always_ff @(posedge clk) begin
    access_tag.drain    <= drain_reader;
    access_tag.offset   <= head[0];
    access_tag.two      <= read_two;
    access_tag.eoq      <= read_end && pe_reader;
    access_tag.last     <= read_last;
    response_tag.drain  <= access_tag.drain;
    response_tag.offset <= access_tag.offset;
    response_tag.two    <= access_tag.two;
    response_tag.eoq    <= access_tag.eoq;
    response_tag.last   <= access_tag.last;
  end

  assign rsp_valid  = response_tag.valid;
  assign rsp_drain  = response_tag.drain;
  assign rsp_offset = response_tag.offset;
  assign rsp_two    = response_tag.two;
  assign rsp_eoq    = response_tag.eoq;
  assign rsp_last   = response_tag.last;

  // status
  logic [10:0] room_needed;
  logic [9:0]  visible;
  logic        open_enough;

  assign room_needed = 11'(elements) + 11'(quantum_room) + 11'(room_quanta);

  // Elements under a drain command, including one starting now, are left out
  // of the reported count.
  assign visible = (unclaimed & {10{drain_reader}}) | (elements & {10{other_reader}});

  assign open_enough = (available >= 10'(threshold)) && (available >= 10'(MIN_OPEN_THR));

  always_ff @(posedge clk) begin
    if (rst) begin
      has_data    <= 1'b0;
      has_room    <= 1'b0;
      full        <= 1'b0;
      drop        <= 1'b0;
      drain_avail <= 10'd0;
      count       <= 10'd0;
      drain_en    <= 1'b0;
    end else begin
      has_data    <= descriptor_valid && (closed ? (available != 10'd0) : open_enough);
      has_room    <= descriptor_valid && (room_needed <= 11'(CAPACITY));
      full        <= visible[9];
      drop        <= host_drop || pe_drop;
      drain_avail <= visible - 10'(held_committed);
      count       <= visible;
      drain_en    <= drain_reader;
    end
  end

  // checks, armed by the first reset so that power-up state is never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Paced host words leave the reader every other cycle at least.
  logic reader_held_by_host;

  always_ff @(posedge clk) begin
    reader_held_by_host <= host_writer && read_request && write_grant && !flush;
  end

  logic [9:0] host_used;
  logic [9:0] claimed;

  assign host_used = tail - head;
  assign claimed   = claim - head;

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(reader_held_by_host && host_writer && read_request && write_grant && !flush))
        else $error("bank %0d: reader kept from the port by host words in two cycles running", INDEX);
      assert (!(read_grant && write_grant))
        else $error("bank %0d: SRAM read and write in one cycle", INDEX);
      assert (!(access_tag.valid && !(sram_enable && !sram_write)))
        else $error("bank %0d: read tag without an SRAM read", INDEX);
      assert (!(new_write && write_valid))
        else $error("bank %0d: write register overwritten", INDEX);
      assert (!(host_writer && write_valid))
        else $error("bank %0d: host word kept waiting for the port", INDEX);
      assert (!(pe_push && buffer_count == 2'd2))
        else $error("bank %0d: PE write buffer written while full", INDEX);
      assert (!(data_grant && grant_quantum == 7'd0))
        else $error("bank %0d: grant on an empty queue", INDEX);
      assert (!(data_grant && segment_count == 3'd4 && !segment_pop))
        else $error("bank %0d: quantum queue overflow", INDEX);
      assert (!(data_grant && segment_count_popped != 3'd0 && segment_final != 7'(QUANTUM)))
        else $error("bank %0d: grant behind a short quantum", INDEX);
      assert (!(data_grant && drain_start))
        else $error("bank %0d: grant and drain command in one cycle", INDEX);
      assert (!(descriptor_valid && !closed && head[0]))
        else $error("bank %0d: open queue with an odd head", INDEX);
      assert (!(drain_start && drain_count == 5'd0))
        else $error("bank %0d: drain command of no elements", INDEX);
      assert (!(drain_start && segment_count_popped == 3'd2))
        else $error("bank %0d: third drain command", INDEX);
      assert (elements <= CAPACITY && host_used <= CAPACITY && claimed <= elements)
        else $error("bank %0d: positions out of order (count %0d, with uncommitted %0d, claimed %0d)",
                    INDEX, elements, host_used, claimed);
      assert (quantum_room <= writes_per_quantum)
        else $error("bank %0d: room left in the oldest quantum above wpq", INDEX);
    end
  end

endmodule
