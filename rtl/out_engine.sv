// Builds outbound packets for noc_tx: DATA packets drained from host-read
// banks in round-robin order, and status packets on request, which go first.
// Up to two drain commands to one bank are in flight, and a packet's header is
// written when its first word comes back. Room in noc_tx for the whole packet
// is reserved when the command leaves, because a bank cannot be stalled once
// it returns words. It also keeps the op, busy-cycle and dropped-element
// counters.
module out_engine
  import cgra_pkg::*;
#(
  parameter int TX_DEPTH = 16,
  localparam int FW      = $clog2(TX_DEPTH) + 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            rst_noc,
  input  logic                            test_en,

  input  logic                            status_req,
  input  logic                            clear,

  input  logic       [NUM_BANKS-1:0][9:0] count,
  input  logic       [NUM_BANKS-1:0]      closed,
  input  logic       [NUM_BANKS-1:0]      full,
  input  logic       [NUM_BANKS-1:0]      has_data,
  input  logic       [NUM_BANKS-1:0]      has_room,
  input  logic       [NUM_BANKS-1:0]      drop,
  input  logic       [NUM_BANKS-1:0][9:0] drain_avail,
  input  logic       [NUM_BANKS-1:0]      drain_en,

  output drain_cmd_t                      drain_cmd,
  input  logic       [COLS-1:0]           drain_valid,
  input  logic       [COLS-1:0][31:0]     drain_data,

  input  logic       [NUM_PE-1:0]         fire,
  input  logic       [NUM_SG-1:0]         ready,
  input  logic       [2:0]                current_id,
  input  logic                            running,
  input  logic                            busy,

  output logic                            tx_valid,
  output logic       [63:0]               tx_data,
  output logic                            tx_last,
  input  logic       [FW-1:0]             tx_free
);

  localparam int STATUS_BEATS = 7;
  localparam int OPEN_MIN     = DRAIN_MAX + 1;

  // A command's count reaches the bank's drain_avail three cycles after the
  // decision (the column registers the command) and the candidate registers
  // three cycles later. No command is decided on older values: decisions are
  // kept HOLD + 1 cycles apart, one spare.
  localparam int HOLD = 6;

  // counters
  logic [NUM_PE-1:0] fire_q;
  logic [3:0]        fire_sum;
  logic              drop_any;
  logic [31:0]       op_count;
  logic [31:0]       busy_count;
  logic [15:0]       drop_count;

  always_comb begin
    fire_sum = 4'd0;
    for (int p = 0; p < NUM_PE; p++) begin
      fire_sum = fire_sum + {3'd0, fire_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_q   <= '0;
      drop_any <= 1'b0;
    end else begin
      fire_q   <= fire;
      drop_any <= drop != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      op_count   <= 32'd0;
      busy_count <= 32'd0;
      drop_count <= 16'd0;
    end else begin
      op_count   <= op_count + {28'd0, fire_sum};
      busy_count <= busy_count + {31'd0, busy};
      if (drop_any && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // status request
  logic       status_pending;
  logic       status_active;
  // Beat 6 goes out this cycle. The net is kept for the B0 sticky flag,
  // which this strobe clears.
  (* keep *) logic status_read;
  logic [2:0] status_beat;

  assign status_read = status_active && status_beat == 3'(STATUS_BEATS - 1) && !rst && !rst_noc;

  always_ff @(posedge clk) begin
    if (rst | rst_noc) begin
      status_pending <= 1'b0;
    end else if (status_req) begin
      status_pending <= 1'b1;
    end else if (status_read) begin
      status_pending <= 1'b0;
    end
  end

  // Drain eligibility. A drain of an open queue leaves at least one element
  // behind, so a later close always finds an element to carry last.
  logic [NUM_BANKS-1:0] eligible;

  function automatic logic drainable(input logic [9:0] avail, input logic [9:0] elements, input logic is_closed);
    return is_closed ? avail != 10'd0 : (avail >= 10'(DRAIN_MAX)) && (elements >= 10'(OPEN_MIN));
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eligible[b] <= drain_en[b] & drainable(drain_avail[b], count[b], closed[b]);
    end
  end

  // Round robin from the bank drained last. That bank comes first once, so
  // it may get a second command, and after a second command it comes last.
  logic [3:0]           last_bank;
  logic                 follow;
  logic [NUM_BANKS-1:0] rotated;
  logic                 found;
  logic [3:0]           offset;
  logic [3:0]           pick;

  always_comb begin
    rotated = NUM_BANKS'({eligible, eligible} >> last_bank);
    found   = 1'b0;
    offset  = 4'd0;
    for (int i = NUM_BANKS - 1; i >= 1; i--) begin
      if (rotated[i]) begin
        found  = 1'b1;
        offset = 4'(i);
      end
    end
    if (rotated[0] && (!follow || !found)) begin
      offset = 4'd0;
    end
    pick = last_bank + offset;
  end

  // candidate bank, then its packet size
  logic       cand_valid;
  logic [3:0] cand_bank;
  logic [9:0] cand_avail;
  logic       cand_closed;
  logic       cand_ok;
  logic [4:0] cand_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= eligible != '0;
    end
    cand_bank <= pick;
  end

  assign cand_avail  = drain_avail[cand_bank];
  assign cand_closed = closed[cand_bank];
  assign cand_ok     = cand_valid & drain_en[cand_bank] & drainable(cand_avail, count[cand_bank], cand_closed);
  assign cand_size   = cand_avail >= 10'(DRAIN_MAX) ? 5'(DRAIN_MAX) : cand_avail[4:0];

  logic       next_valid;
  logic [3:0] next_bank;
  logic [4:0] next_size;
  logic       next_final;
  logic [3:0] next_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= cand_ok;
    end
    next_bank  <= cand_bank;
    next_size  <= cand_size;
    next_final <= cand_closed & (count[cand_bank] == {5'd0, cand_size});
    next_beats <= 4'(({1'b0, cand_size} + 6'd3) >> 2) + 4'd1;
  end

  // incoming words of the bank last commanded
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= drain_valid[last_bank[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    word <= drain_data[last_bank[3:2]];
  end

  // Commands whose words have not all arrived, oldest at head. The counts
  // are kept through a NoC reset, because words of an abandoned drain still
  // arrive; they are thrown away and no command leaves until they are in.
  logic [1:0]      queued;
  logic            head;
  logic [1:0][4:0] queue_size;
  logic [1:0]      queue_final;
  logic [3:0]      words_left;
  logic            first_word;
  logic            discard;
  logic [4:0]      elements;
  logic            final_word;
  logic            take;
  logic            done;

  assign elements   = queue_size[head];
  assign final_word = words_left == 4'd1;
  assign take       = word_valid & (queued != 2'd0);
  assign done       = take & final_word;

  // issue
  logic [FW-1:0] owed;
  logic [FW-1:0] room;
  logic [2:0]    hold;
  logic          status_start;
  logic          spill;
  logic          issue;

  assign room  = tx_free - owed;
  assign issue = next_valid && !rst_noc && !discard && !status_pending && hold == 3'd0 && !done &&
                 room >= FW'(next_beats) &&
                 (queued == 2'd0 || (queued == 2'd1 && next_bank == last_bank && !first_word));

  assign status_start = status_pending && !status_active && !rst_noc && !discard && queued == 2'd0 &&
                        !spill && room >= FW'(STATUS_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued     <= 2'd0;
      head       <= 1'b0;
      words_left <= 4'd0;
      first_word <= 1'b0;
      discard    <= 1'b0;
      hold       <= 3'd0;
      last_bank  <= 4'(NUM_BANKS - 1);
      follow     <= 1'b0;
    end else begin
      queued <= queued + 2'(issue) - 2'(done);

      if (issue) begin
        queue_size[head ^ queued[0]]  <= next_size;
        queue_final[head ^ queued[0]] <= next_final;
        last_bank                     <= next_bank;
        follow                        <= queued != 2'd0;
      end

      if (issue && queued == 2'd0) begin
        words_left <= 4'(({1'b0, next_size} + 6'd1) >> 1);
        first_word <= 1'b1;
      end else if (done && queued == 2'd2) begin
        words_left <= 4'(({1'b0, queue_size[~head]} + 6'd1) >> 1);
        first_word <= 1'b1;
      end else if (take) begin
        words_left <= words_left - 4'd1;
        first_word <= 1'b0;
      end

      if (done) begin
        head <= ~head;
      end

      if (rst_noc) begin
        discard <= 1'b1;
      end else if (queued == 2'd0) begin
        discard <= 1'b0;
      end

      if (issue) begin
        hold <= 3'(HOLD);
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
    end
  end

  // Beats reserved in noc_tx and not yet written. A NoC reset empties noc_tx,
  // and a discarded drain writes nothing.
  always_ff @(posedge clk) begin
    if (rst | rst_noc | discard) begin
      owed <= '0;
    end else begin
      owed <= owed + (issue ? FW'(next_beats) : '0) + (status_start ? FW'(STATUS_BEATS) : '0) - FW'(tx_valid);
    end
  end

  logic [63:0] status_word;

  always_comb begin
    status_word = 64'd0;
    case (status_beat)
      3'd0: begin
        status_word[63:60] = PKT_STATUS;
      end
      3'd1, 3'd2, 3'd3, 3'd4: begin
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 4; i++) begin
            if (status_beat == 3'(i + 1)) begin
              status_word[16*j +: 16] = {2'd0, has_room[4*i+j], has_data[4*i+j], full[4*i+j],
                                         closed[4*i+j], count[4*i+j]};
            end
          end
        end
      end
      3'd5: begin
        status_word = {busy_count, op_count};
      end
      default: begin
        status_word = {32'd0, drop_count, 3'd0, 1'b0, running, current_id, ready};
      end
    endcase
  end

  // packet assembly
  logic        keep_words;
  logic [31:0] word_fixed;
  logic        have_low;
  logic        low_load;
  logic [31:0] low_word;
  logic        out_load;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_next;
  logic        last_next;
  logic [63:0] out_data;

  assign keep_words = take & ~discard;
  assign word_fixed = (final_word & elements[0]) ? {16'd0, word[15:0]} : word;
  assign low_load   = keep_words & (first_word | (~have_low & ~final_word));

  always_comb begin
    out_load  = 1'b1;
    out_next  = {32'd0, low_word};
    last_next = 1'b1;
    if (status_active) begin
      out_next  = status_word;
      last_next = status_read;
    end else if (spill) begin
      out_next  = {32'd0, low_word};
    end else if (keep_words && first_word) begin
      out_next  = {PKT_DATA, last_bank, 29'd0, queue_final[head], 5'd0, elements, 16'd0};
      last_next = 1'b0;
    end else if (keep_words && have_low) begin
      out_next  = {word_fixed, low_word};
      last_next = final_word;
    end else if (keep_words && final_word) begin
      out_next  = {32'd0, word_fixed};
    end else begin
      out_load  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_noc) begin
      out_valid     <= 1'b0;
      have_low      <= 1'b0;
      spill         <= 1'b0;
      status_active <= 1'b0;
      status_beat   <= 3'd0;
    end else begin
      out_valid <= out_load;
      out_last  <= last_next;

      if (status_start) begin
        status_active <= 1'b1;
        status_beat   <= 3'd0;
      end else if (status_active) begin
        status_beat <= status_beat + 3'd1;
        if (status_read) begin
          status_active <= 1'b0;
        end
      end

      // a one-word packet writes its header and then its only beat
      spill <= keep_words & first_word & final_word;

      if (keep_words) begin
        have_low <= low_load & ~final_word;
      end
    end
  end

  // wide registers load through clock gates
  logic out_clk;
  logic low_clk;

  // The beat register holds through a reset, so beat 6 is loaded only with
  // the status_read strobe and the B0 sticky bit can be ORed in at its D pin.
  clock_gate u_out_gate (
    .clk    (clk),
    .en     (out_load & ~rst & ~rst_noc),
    .test_en(test_en),
    .gclk   (out_clk)
  );

  clock_gate u_low_gate (
    .clk    (clk),
    .en     (low_load),
    .test_en(test_en),
    .gclk   (low_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next;
  end

  always_ff @(posedge low_clk) begin
    low_word <= word_fixed;
  end

  assign tx_valid = out_valid;
  assign tx_data  = out_data;
  assign tx_last  = out_last;

  // drain command
  logic       cmd_valid;
  logic [3:0] cmd_bank;
  logic [4:0] cmd_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
    cmd_bank  <= next_bank;
    cmd_count <= next_size;
  end

  assign drain_cmd.valid = cmd_valid;
  assign drain_cmd.bank  = cmd_bank;
  assign drain_cmd.count = cmd_count;

  // internal checks, judged once reset has acted
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && !rst_noc) begin
      assert (!(out_valid && tx_free == '0))
        else $error("out_engine: beat written while noc_tx is full");
      assert (owed <= tx_free)
        else $error("out_engine: more beats reserved than noc_tx has room for");
      assert (!(spill && keep_words))
        else $error("out_engine: drain word while a one-word packet finishes");
    end
    if (checks_on && !rst) begin
      assert (!(word_valid && queued == 2'd0))
        else $error("out_engine: drain word that no command asked for");
    end
  end

endmodule
