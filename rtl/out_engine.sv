// Builds outbound packets for noc_tx: DATA packets drained from host-read
// banks in round-robin order, and status packets on request, which go first.
// A drain starts only when noc_tx has room for the whole packet, because a
// bank cannot be stalled once it returns words. It also keeps the op,
// busy-cycle and dropped-element counters.
module out_engine
  import cgra_pkg::*;
#(
  parameter int TX_DEPTH = 8,
  localparam int FW      = $clog2(TX_DEPTH) + 1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            rst_noc,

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
  localparam int SETTLE       = 1;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_SIZE,
    ST_HEAD,
    ST_WORDS,
    ST_STATUS
  } state_t;

  state_t state;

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
  // Beat 6 goes out this cycle. The net is kept for the B0 sticky flag,
  // which this strobe clears.
  (* keep *) logic status_read;
  logic [2:0] status_beat;

  assign status_read = state == ST_STATUS && status_beat == 3'(STATUS_BEATS - 1) && !rst && !rst_noc;

  always_ff @(posedge clk) begin
    if (rst | rst_noc) begin
      status_pending <= 1'b0;
    end else if (status_req) begin
      status_pending <= 1'b1;
    end else if (status_read) begin
      status_pending <= 1'b0;
    end
  end

  // drain eligibility
  logic [NUM_BANKS-1:0] eligible;
  logic [3:0]           last_bank;
  logic [3:0]           pick;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eligible[b] <= drain_en[b]
                   & ((drain_avail[b] >= 10'(DRAIN_MAX)) | (closed[b] & (drain_avail[b] != 10'd0)));
    end
  end

  // round robin, starting after the last bank drained
  always_comb begin
    logic found;
    logic [3:0] candidate;
    found = 1'b0;
    pick  = 4'd0;
    for (int i = 1; i <= NUM_BANKS; i++) begin
      candidate = last_bank + 4'(i);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        pick  = candidate;
      end
    end
  end

  // packet size of the picked bank
  logic [3:0] bank;
  logic [9:0] avail_sel;
  logic [4:0] size;
  logic       size_last;
  logic [4:0] elements;
  logic       final_flag;
  logic [3:0] beats;
  logic [3:0] words_left;
  logic [1:0] settle;

  assign avail_sel = drain_avail[bank];
  assign size      = avail_sel >= 10'(DRAIN_MAX) ? 5'(DRAIN_MAX) : avail_sel[4:0];
  assign size_last = closed[bank] & (count[bank] == {5'd0, size});

  // incoming words of the commanded bank
  logic        word_valid;
  logic [31:0] word;
  logic        final_word;
  logic [31:0] word_fixed;
  logic        have_low;
  logic [31:0] low_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= drain_valid[bank[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    word <= drain_data[bank[3:2]];
  end

  assign final_word = words_left == 4'd1;
  assign word_fixed = (final_word & elements[0]) ? {16'd0, word[15:0]} : word;

  // Words of an abandoned drain still arrive, so the count of words owed is
  // kept through a NoC reset and the next drain waits for it to reach zero.
  // The settle delay lets the bank's counts catch up before the next pick.
  logic head_fire;

  assign head_fire = state == ST_HEAD && !rst_noc && !status_pending && tx_free >= FW'(beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= 4'd0;
      settle     <= 2'd0;
    end else begin
      if (head_fire) begin
        words_left <= 4'(({1'b0, elements} + 6'd1) >> 1);
      end else if (word_valid && words_left != 4'd0) begin
        words_left <= words_left - 4'd1;
      end
      if (word_valid && final_word) begin
        settle <= 2'(SETTLE);
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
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

  // packet state machine
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        cmd_valid;

  always_ff @(posedge clk) begin
    if (rst | rst_noc) begin
      state       <= ST_IDLE;
      out_valid   <= 1'b0;
      cmd_valid   <= 1'b0;
      have_low    <= 1'b0;
      last_bank   <= 4'(NUM_BANKS - 1);
      status_beat <= 3'd0;
    end else begin
      out_valid <= 1'b0;
      cmd_valid <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (settle == 2'd0 && words_left == 4'd0 && !out_valid) begin
            if (status_pending) begin
              if (tx_free >= FW'(STATUS_BEATS)) begin
                state       <= ST_STATUS;
                status_beat <= 3'd0;
              end
            end else if (eligible != '0) begin
              state <= ST_SIZE;
              bank  <= pick;
            end
          end
        end

        ST_SIZE: begin
          elements   <= size;
          final_flag <= size_last;
          beats      <= 4'(({1'b0, size} + 6'd3) >> 2) + 4'd1;
          if (size == 5'd0 || !drain_en[bank]) begin
            state <= ST_IDLE;
          end else begin
            state <= ST_HEAD;
          end
        end

        ST_HEAD: begin
          if (status_pending) begin
            state <= ST_IDLE;
          end else if (head_fire) begin
            out_valid <= 1'b1;
            out_data  <= {PKT_DATA, bank, 29'd0, final_flag, 5'd0, elements, 16'd0};
            out_last  <= 1'b0;
            cmd_valid <= 1'b1;
            have_low  <= 1'b0;
            last_bank <= bank;
            state     <= ST_WORDS;
          end
        end

        ST_WORDS: begin
          if (word_valid) begin
            if (have_low) begin
              out_valid <= 1'b1;
              out_data  <= {word_fixed, low_word};
              out_last  <= final_word;
              have_low  <= 1'b0;
            end else if (final_word) begin
              out_valid <= 1'b1;
              out_data  <= {32'd0, word_fixed};
              out_last  <= 1'b1;
            end else begin
              low_word <= word_fixed;
              have_low <= 1'b1;
            end
            if (final_word) begin
              state <= ST_IDLE;
            end
          end
        end

        ST_STATUS: begin
          out_valid   <= 1'b1;
          out_data    <= status_word;
          out_last    <= status_read;
          status_beat <= status_beat + 3'd1;
          if (status_read) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign tx_valid = out_valid;
  assign tx_data  = out_data;
  assign tx_last  = out_last;

  logic [3:0] cmd_bank;
  logic [4:0] cmd_count;

  always_ff @(posedge clk) begin
    cmd_bank  <= bank;
    cmd_count <= elements;
  end

  assign drain_cmd.valid = cmd_valid;
  assign drain_cmd.bank  = cmd_bank;
  assign drain_cmd.count = cmd_count;

  // internal checks
  always_ff @(posedge clk) begin
    if (!rst && !rst_noc) begin
      assert (!(out_valid && tx_free == '0))
        else $error("out_engine: beat written while noc_tx is full");
      assert (!(word_valid && words_left == 4'd0 && state == ST_WORDS))
        else $error("out_engine: drain word that no command asked for");
    end
  end

endmodule
