// Splits inbound packets into configuration writes, host DATA words and CTRL
// strobes. A DATA beat gives up to two words, and a word goes out at most
// every other cycle, so the banks' readers keep every second port cycle. The
// packet commits in the cycle after its tlast beat is taken. When the NoC
// reset cuts a DATA packet, an abort for its bank mask replaces the commit.
module pkt_decode
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_noc,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_pop,

  output cfg_t        cfg,
  output host_wr_t    host_wr,
  output logic        start,
  output logic        stop,
  output logic        status_req,
  output logic        clear
);

  typedef enum logic [2:0] {
    ST_HEAD,
    ST_CONFIG,
    ST_DESC,
    ST_DATA,
    ST_SKIP,
    ST_COMMIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        half;
  logic        half_next;
  logic [9:0]  remaining;
  logic [9:0]  remaining_next;
  logic [15:0] mask;
  logic        close_flag;

  logic        active;
  logic [3:0]  header_type;
  logic [3:0]  header_op;
  logic [31:0] word;
  logic        has_word;
  logic        two;
  logic [9:0]  remaining_after;
  logic        beat_done;
  logic        word_valid;
  logic        data_step;

  assign active          = beat_valid & ~rst_noc;
  assign header_type     = beat_data[63:60];
  assign header_op       = beat_data[59:56];
  assign word            = half ? beat_data[63:32] : beat_data[31:0];
  assign has_word        = remaining != 10'd0;
  assign two             = remaining[9:1] != 9'd0;
  assign remaining_after = two ? remaining - 10'd2 : 10'd0;
  assign beat_done       = half | ~has_word | (remaining_after == 10'd0);

  // A word was sent last cycle, so this one waits. Beats past the element
  // count carry no word and are popped at once.
  assign data_step       = active & (~has_word | ~word_valid);

  // next state and pop
  always_comb begin
    state_next     = state;
    half_next      = half;
    remaining_next = remaining;
    beat_pop       = 1'b0;

    case (state)
      ST_HEAD: begin
        if (active) begin
          beat_pop       = 1'b1;
          remaining_next = beat_data[25:16];
          half_next      = 1'b0;
          if (header_type == PKT_DATA && beat_last) begin
            state_next = ST_COMMIT;
          end else if (header_type == PKT_DATA) begin
            state_next = ST_DATA;
          end else if (beat_last) begin
            state_next = ST_HEAD;
          end else if (header_type == PKT_CONFIG) begin
            state_next = ST_CONFIG;
          end else if (header_type == PKT_DESC) begin
            state_next = ST_DESC;
          end else begin
            state_next = ST_SKIP;
          end
        end
      end

      ST_CONFIG, ST_DESC, ST_SKIP: begin
        if (active) begin
          beat_pop = 1'b1;
          if (beat_last) begin
            state_next = ST_HEAD;
          end
        end
      end

      ST_DATA: begin
        if (data_step) begin
          beat_pop       = beat_done;
          half_next      = ~beat_done;
          remaining_next = has_word ? remaining_after : remaining;
          if (beat_done & beat_last) begin
            state_next = ST_COMMIT;
          end
        end
      end

      ST_COMMIT: begin
        state_next = ST_HEAD;
      end

      default: begin
        state_next = ST_HEAD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | rst_noc) begin
      state <= ST_HEAD;
      half  <= 1'b0;
    end else begin
      state <= state_next;
      half  <= half_next;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next;
    if (state == ST_HEAD && active) begin
      mask       <= beat_data[15:0];
      close_flag <= beat_data[26];
    end
  end

  // configuration bus
  logic [1:0]  cfg_kind;
  logic [63:0] cfg_data;
  logic        cfg_valid;
  logic        cfg_fire;
  logic        close_fire;

  assign close_fire = state == ST_HEAD && active && header_type == PKT_CTRL && header_op == CTRL_CLOSE;
  assign cfg_fire   = active && (state == ST_CONFIG || state == ST_DESC);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_fire | close_fire;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= beat_data;
    if (close_fire) begin
      cfg_kind <= CFG_CLOSE;
    end else if (state == ST_DESC) begin
      cfg_kind <= CFG_DESC;
    end else begin
      cfg_kind <= CFG_CONFIG;
    end
  end

  assign cfg.valid = cfg_valid;
  assign cfg.kind  = cfg_kind;
  assign cfg.data  = cfg_data;

  // host words, commit and abort
  logic        commit;
  logic        abort;
  logic [31:0] word_data;
  logic        word_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      commit     <= 1'b0;
      abort      <= 1'b0;
    end else begin
      word_valid <= state == ST_DATA && data_step && has_word;
      commit     <= state == ST_COMMIT;
      abort      <= state == ST_DATA && rst_noc;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= two ? word : {16'd0, word[15:0]};
    word_two  <= two;
  end

  assign host_wr.valid  = word_valid;
  assign host_wr.mask   = mask;
  assign host_wr.data   = word_data;
  assign host_wr.two    = word_two;
  assign host_wr.commit = commit;
  assign host_wr.close  = close_flag;
  assign host_wr.abort  = abort;

  // CTRL strobes
  logic ctrl_fire;

  assign ctrl_fire = state == ST_HEAD && active && header_type == PKT_CTRL;

  always_ff @(posedge clk) begin
    if (rst) begin
      start      <= 1'b0;
      stop       <= 1'b0;
      status_req <= 1'b0;
      clear      <= 1'b0;
    end else begin
      start      <= ctrl_fire && header_op == CTRL_START;
      stop       <= ctrl_fire && header_op == CTRL_STOP;
      status_req <= ctrl_fire && header_op == CTRL_STATUS;
      clear      <= ctrl_fire && header_op == CTRL_CLEAR;
    end
  end

endmodule
