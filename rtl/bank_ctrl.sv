// Controller for one scratchpad bank: a circular queue of element pairs in one
// single-port SRAM. Elements are packed two to a word through a packing register.
// Host DATA words become visible only at the commit of their packet, so the tail,
// pending count and packing register keep committed copies that an abort
// restores. Grants reserve data and room, reads are tagged with eoq at the end of
// each quantum and last at the final element of a closed queue, and the port
// alternates between writer and reader except that host words, which cannot be
// held back, always take it.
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
  logic [9:0] threshold;
  logic [6:0] writes_per_quantum;
  logic       descriptor_write;
  logic       close_command;
  logic       descriptor_clk;

  assign descriptor_write = cfg.valid && (cfg.kind == CFG_DESC) && (cfg.data[63:60] == 4'd0) &&
                            (cfg.data[59:56] == 4'(INDEX));
  assign close_command    = cfg.valid && (cfg.kind == CFG_CLOSE) && cfg.data[INDEX];

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (rst || descriptor_write),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      descriptor_valid   <= 1'b0;
      writer             <= PORT_NONE;
      reader             <= PORT_NONE;
      threshold          <= 10'(MIN_OPEN_THR);
      writes_per_quantum <= 7'd0;
    end else begin
      descriptor_valid   <= 1'b1;
      writer             <= cfg.data[1:0];
      reader             <= cfg.data[3:2];
      threshold          <= (cfg.data[12:4] > 9'(MIN_OPEN_THR)) ? {1'b0, cfg.data[12:4]} : 10'(MIN_OPEN_THR);
      writes_per_quantum <= cfg.data[19:13];
    end
  end

  logic host_writer;
  logic pe_reader;
  logic drain_reader;

  assign host_writer  = descriptor_valid && (writer == PORT_HOST);
  assign pe_reader    = descriptor_valid && ((reader == PORT_TOP) || (reader == PORT_BOT));
  assign drain_reader = descriptor_valid && (reader == PORT_HOST);

  // queue state
  logic [8:0]  head;
  logic [8:0]  tail;
  logic [8:0]  tail_committed;
  logic [9:0]  pending;
  logic        held;
  logic        held_committed;
  logic [15:0] held_data;
  logic [15:0] held_data_committed;
  logic [9:0]  elements;
  logic [9:0]  available;
  logic [9:0]  reserved_room;
  logic [6:0]  room_used;

  // write register and port arbitration
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_grant;
  logic        read_grant;

  // host words
  logic       host_hit;
  logic [9:0] host_room;
  logic [9:0] host_room_next;
  logic [1:0] host_offered;
  logic [1:0] host_accepted;
  logic       host_drop;
  logic       commit;
  logic       abort;

  assign host_hit      = host_writer && host_wr.valid && host_wr.mask[INDEX];
  assign host_offered  = host_wr.two ? 2'd2 : 2'd1;
  assign commit        = host_writer && host_wr.commit;
  assign abort         = host_writer && host_wr.abort;

  always_comb begin
    if (!host_hit || closed) begin
      host_accepted = 2'd0;
    end else if (host_room < 10'(host_offered)) begin
      host_accepted = host_room[1:0];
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

  assign pe_selected       = (writer == PORT_TOP) ? pe_wr[0] : pe_wr[1];
  assign pe_selected_valid = descriptor_valid && (((writer == PORT_TOP) && pe_wr_valid[0]) ||
                                                  ((writer == PORT_BOT) && pe_wr_valid[1]));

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
  assign pe_absorb = buffer_head_valid && buffer_head.element && !closed && (elements != CAPACITY) &&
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

  always_ff @(posedge buffer_head_clk) begin
    buffer_head <= buffer_tail_valid ? buffer_tail : buffer_in;
  end

  always_ff @(posedge buffer_tail_clk) begin
    buffer_tail <= buffer_in;
  end

  // packing
  logic [1:0]  in_count;
  logic [15:0] in_first;
  logic [15:0] in_second;
  logic        pair_write;
  logic        flush;
  logic [31:0] pair_data;
  logic        held_next;
  logic [8:0]  tail_next;
  logic        held_load;

  assign in_count  = host_writer ? host_accepted : 2'(pe_absorb);
  assign in_first  = host_writer ? host_wr.data[15:0] : buffer_head.data;
  assign in_second = host_wr.data[31:16];

  assign pair_write = (in_count == 2'd2) || ((in_count == 2'd1) && held);

  // A closed queue writes its half pair, upper element zero.
  assign flush = closed && held && !write_valid && (in_count == 2'd0);

  always_comb begin
    pair_data = held ? {in_first, held_data} : {in_second, in_first};
    held_next = held;
    if (flush) begin
      pair_data = {16'd0, held_data};
      held_next = 1'b0;
    end else if (in_count == 2'd1) begin
      held_next = !held;
    end
  end

  // the packing register takes in_first alone, or in_second after a pair with the held element
  assign held_load = (in_count == 2'd1) || ((in_count == 2'd2) && held);
  assign tail_next = tail + 9'(in_count);

  // A new pair goes to the SRAM in the next cycle when it wins the port, else it
  // waits in the write register. Its data register drives the macro directly,
  // so no new pair is formed while an older one is waiting.
  logic       new_write;
  logic       write_request;
  logic [7:0] write_word;
  logic       write_clk;

  assign new_write     = pair_write || flush;
  assign write_request = write_valid || new_write;
  assign write_word    = write_valid ? write_address : tail[8:1];

  always_ff @(posedge clk) begin
    if (rst || descriptor_write) begin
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

  // read side
  logic [6:0] quantum_left;
  logic [6:0] quantum_final;
  logic [2:0] quantum_count;
  logic [4:0] drain_left;
  logic [6:0] read_left;
  logic       read_wanted;
  logic       read_hazard;
  logic       read_request;
  logic       read_priority;
  logic       read_two;
  logic [1:0] read_size;
  logic       read_end;
  logic       read_last;
  logic       quantum_read;
  logic       drain_read;

  assign read_left   = drain_reader ? {2'd0, drain_left} : quantum_left;
  assign read_wanted = drain_reader ? (drain_left != 5'd0) : (pe_reader && rd_req && (quantum_count != 3'd0));

  // Never read a word whose data is still in the write or packing register.
  assign read_hazard = (write_valid && (write_address == head[8:1])) || (held && (tail[8:1] == head[8:1]));

  assign read_request = read_wanted && !read_hazard;
  assign write_grant  = write_request && (!read_request || host_writer || !read_priority);
  assign read_grant   = read_request && !write_grant;

  assign read_two     = !head[0] && (read_left >= 7'd2);
  assign read_size    = read_two ? 2'd2 : 2'd1;
  assign read_end     = (read_left == 7'(read_size));
  assign read_last    = closed && (elements == 10'(read_size));
  assign quantum_read = read_grant && pe_reader;
  assign drain_read   = read_grant && drain_reader;

  assign rd_ack   = quantum_read;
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

  // grant reservations
  logic       data_grant;
  logic       room_grant;
  logic [6:0] grant_quantum;
  logic [9:0] room_release;

  assign data_grant    = descriptor_valid && grant_input;
  assign room_grant    = descriptor_valid && grant_output;
  assign grant_quantum = (closed && (available < 10'(QUANTUM))) ? available[6:0] : 7'(QUANTUM);

  always_comb begin
    room_release = 10'd0;
    if (pe_eoq) begin
      room_release = 10'(writes_per_quantum - room_used);
    end else if (pe_absorb && (room_used < writes_per_quantum)) begin
      room_release = 10'd1;
    end
  end

  // Quantum lengths. Only the newest grant can be shorter than a full quantum,
  // because it takes the rest of a closed queue, so the queue keeps a count, the
  // head's remaining length and the newest length.
  logic       quantum_pop;
  logic [2:0] quantum_count_popped;

  assign quantum_pop          = quantum_read && read_end;
  assign quantum_count_popped = quantum_count - 3'(quantum_pop);

  always_ff @(posedge clk) begin
    if (rst || descriptor_write) begin
      quantum_count <= 3'd0;
    end else begin
      quantum_count <= quantum_count_popped + 3'(data_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (data_grant && (quantum_count_popped == 3'd0)) begin
      quantum_left <= grant_quantum;
    end else if (quantum_pop) begin
      quantum_left <= (quantum_count_popped == 3'd1) ? quantum_final : 7'(QUANTUM);
    end else if (quantum_read) begin
      quantum_left <= quantum_left - 7'(read_size);
    end
    if (data_grant) begin
      quantum_final <= grant_quantum;
    end
  end

  // A second drain command waits behind the one in service.
  logic [4:0] drain_queued;
  logic [4:0] drain_left_after;
  logic [5:0] drain_owed;

  assign drain_left_after = drain_read ? drain_left - 5'(read_size) : drain_left;
  assign drain_owed       = 6'(drain_left) + 6'(drain_queued) + (drain_start ? 6'(drain_count) : 6'd0);

  always_ff @(posedge clk) begin
    if (rst || descriptor_write) begin
      drain_left   <= 5'd0;
      drain_queued <= 5'd0;
    end else if (drain_left_after == 5'd0) begin
      drain_left   <= (drain_queued == 5'd0 && drain_start) ? drain_count : drain_queued;
      drain_queued <= (drain_queued != 5'd0 && drain_start) ? drain_count : 5'd0;
    end else begin
      drain_left <= drain_left_after;
      if (drain_start) begin
        drain_queued <= drain_count;
      end
    end
  end

  // Room for host words, 512 - count - pending, is kept in its own register to
  // keep the count adders out of the path into the SRAM port.
  logic [9:0] read_amount;

  assign read_amount = read_grant ? 10'(read_size) : 10'd0;

  always_comb begin
    host_room_next = host_room - 10'(in_count) + read_amount;
    if (abort) begin
      host_room_next = host_room + pending + read_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || descriptor_write) begin
      host_room <= CAPACITY;
    end else begin
      host_room <= host_room_next;
    end
  end

  // queue update
  logic        close_now;
  logic [9:0]  added;
  logic [9:0]  room_reserved;
  logic [10:0] room_remaining;
  logic        commit_step;
  logic        committed_clk;
  logic        head_clk;

  assign close_now      = close_command || pe_last || (commit && host_wr.close && host_wr.mask[INDEX]);
  assign added          = commit ? pending + 10'(in_count) : 10'(pe_absorb);
  assign room_reserved  = reserved_room + (room_grant ? 10'(writes_per_quantum) : 10'd0);
  assign room_remaining = {1'b0, room_reserved} - {1'b0, room_release};
  assign commit_step    = !abort && (commit || !host_writer || flush);

  always_ff @(posedge clk) begin
    if (rst || descriptor_write) begin
      tail          <= 9'd0;
      elements      <= 10'd0;
      available     <= 10'd0;
      pending       <= 10'd0;
      held          <= 1'b0;
      reserved_room <= 10'd0;
      room_used     <= 7'd0;
      closed        <= 1'b0;
    end else begin
      if (abort) begin
        tail    <= tail_committed;
        held    <= held_committed;
        pending <= 10'd0;
      end else begin
        tail    <= tail_next;
        held    <= held_next;
        pending <= commit ? 10'd0 : pending + 10'(in_count & {2{host_writer}});
      end

      // A quantum read takes one element from the count and from the
      // reservation, so it leaves the unreserved count alone.
      elements  <= elements + added - read_amount;
      available <= available + added - (data_grant ? 10'(grant_quantum) : 10'd0) -
                   (drain_read ? 10'(read_size) : 10'd0);

      // an eoq without a reservation (a steered pair's other bank) leaves zero
      reserved_room <= room_remaining[10] ? 10'd0 : room_remaining[9:0];

      if (pe_eoq) begin
        room_used <= 7'd0;
      end else if (pe_absorb && (room_used < writes_per_quantum)) begin
        room_used <= room_used + 7'd1;
      end

      if (close_now) begin
        closed <= 1'b1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (rst || descriptor_write || read_grant),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst || descriptor_write) begin
      head <= 9'd0;
    end else begin
      head <= head + 9'(read_size);
    end
  end

  clock_gate u_committed_gate (
    .clk     (clk),
    .en      (rst || descriptor_write || commit_step),
    .test_en (test_en),
    .gclk    (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst || descriptor_write) begin
      tail_committed <= 9'd0;
      held_committed <= 1'b0;
    end else begin
      tail_committed <= tail_next;
      held_committed <= held_next;
    end
    held_data_committed <= held_load ? (held ? in_second : in_first) : held_data;
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (abort || held_load),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (abort) begin
      held_data <= held_data_committed;
    end else begin
      held_data <= held ? in_second : in_first;
    end
  end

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
    sram_address <= write_grant ? write_word : head[8:1];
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

  assign room_needed = 11'(elements) + 11'(reserved_room) + 11'(writes_per_quantum);

  // Elements under a drain command are left out of the reported count.
  assign visible = elements - 10'(drain_owed);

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
      has_data    <= descriptor_valid && (closed ? (available != 10'd0) : (available >= threshold));
      has_room    <= descriptor_valid && (room_needed <= 11'(CAPACITY));
      full        <= (visible == CAPACITY);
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
      assert (!(data_grant && quantum_count == 3'd4 && !quantum_pop))
        else $error("bank %0d: quantum queue overflow", INDEX);
      assert (!(data_grant && quantum_count_popped != 3'd0 && quantum_final != 7'(QUANTUM)))
        else $error("bank %0d: grant behind a short quantum", INDEX);
      assert (!(descriptor_valid && !closed && head[0]))
        else $error("bank %0d: open queue with an odd head", INDEX);
      assert (!(drain_start && drain_left_after != 5'd0 && drain_queued != 5'd0))
        else $error("bank %0d: third drain command", INDEX);
      assert (host_room == CAPACITY - elements - pending)
        else $error("bank %0d: host room register out of step", INDEX);
    end
  end

endmodule
