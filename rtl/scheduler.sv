// Subgraph scheduler. Bank status and column credits pass one mid-strip
// register, then the ready vector register, and the lowest-numbered ready
// subgraph is granted when every column has credit and the previous grant's
// reservations have had time to come back as bank status. The grant leaves
// the grant register and passes one more register per column, so every
// column sees it at the same time.
module scheduler
  import cgra_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,

  input  cfg_t                            cfg,
  input  logic                            start,
  input  logic                            stop,

  input  logic   [COLS-1:0][3:0]          has_data,
  input  logic   [COLS-1:0][3:0]          has_room,
  input  logic   [COLS-1:0]               credit_ok,
  input  logic   [COLS-1:0]               pending,

  output grant_t [COLS-1:0]               grant,

  output logic   [NUM_SG-1:0]             ready,
  output logic   [2:0]                    current_id,
  output logic                            running,
  output logic                            busy
);

  // A grant's reservations reach the ready register 6 cycles after the
  // decision (grant register, column stage, bank reservation, bank status,
  // mid-strip stage, ready). Decisions are kept 7 cycles apart, one spare.
  localparam int GRANT_GAP = 7;
  localparam int SETTLE    = 4;

  // subgraph descriptors
  logic [NUM_SG-1:0]                desc_valid;
  logic [NUM_SG-1:0][NUM_BANKS-1:0] in_mask;
  logic [NUM_SG-1:0][NUM_BANKS-1:0] out_mask;
  logic                             desc_write;
  logic [2:0]                       desc_id;

  assign desc_write = cfg.valid && cfg.kind == CFG_DESC && cfg.data[63:60] == 4'd1;
  assign desc_id    = cfg.data[58:56];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= '0;
    end else if (desc_write) begin
      desc_valid[desc_id] <= cfg.data[32];
    end
  end

  // masks load through one clock gate per descriptor
  for (genvar s = 0; s < NUM_SG; s++) begin : g_desc
    logic                 mask_clk;
    logic [NUM_BANKS-1:0] in_bits;
    logic [NUM_BANKS-1:0] out_bits;

    clock_gate u_gate (
      .clk    (clk),
      .en     (desc_write && desc_id == 3'(s)),
      .test_en(test_en),
      .gclk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      in_bits  <= cfg.data[15:0];
      out_bits <= cfg.data[31:16];
    end

    assign in_mask[s]  = in_bits;
    assign out_mask[s] = out_bits;
  end

  // start and stop
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  // mid-strip status stage
  logic [NUM_BANKS-1:0] has_data_q;
  logic [NUM_BANKS-1:0] has_room_q;
  logic [COLS-1:0]      credit_q;
  logic [COLS-1:0]      pending_q;

  always_ff @(posedge clk) begin
    has_data_q <= has_data;
    has_room_q <= has_room;
    credit_q   <= credit_ok;
    pending_q  <= pending;
  end

  // ready vector
  logic [NUM_SG-1:0] ready_next;

  always_comb begin
    for (int s = 0; s < NUM_SG; s++) begin
      ready_next[s] = running
                    & desc_valid[s]
                    & (in_mask[s] != '0)
                    & ((has_data_q | ~in_mask[s]) == '1)
                    & ((has_room_q | ~out_mask[s]) == '1);
    end
  end

  // The pick is registered beside the ready vector, so the choice of ID is a
  // flop that the B0 rule can reach with a few gates in front of its D pins.
  logic [2:0] lowest_next;
  logic [2:0] pick_id;

  always_comb begin
    lowest_next = 3'd0;
    for (int s = NUM_SG - 1; s >= 0; s--) begin
      if (ready_next[s]) begin
        lowest_next = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready   <= '0;
      pick_id <= 3'd0;
    end else begin
      ready   <= ready_next;
      pick_id <= lowest_next;
    end
  end

  // grant rule
  logic [2:0] gap_count;
  logic       gap_done;
  logic       grant_fire;

  assign gap_done   = gap_count == 3'd0;
  assign grant_fire = running & (ready != '0) & gap_done & (credit_q == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= 3'd0;
    end else if (grant_fire) begin
      gap_count <= 3'(GRANT_GAP - 1);
    end else if (!gap_done) begin
      gap_count <= gap_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_id <= 3'd0;
    end else if (grant_fire) begin
      current_id <= pick_id;
    end
  end

  // grant register and per-column stage
  logic                 grant_valid;
  logic [2:0]           grant_id;
  logic [NUM_BANKS-1:0] grant_in;
  logic [NUM_BANKS-1:0] grant_out;
  logic [COLS-1:0]      stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      grant_valid <= grant_fire;
      stage_valid <= {COLS{grant_valid}};
    end
  end

  logic grant_clk;

  clock_gate u_grant_gate (
    .clk    (clk),
    .en     (grant_fire),
    .test_en(test_en),
    .gclk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_id  <= pick_id;
    grant_in  <= in_mask[pick_id];
    grant_out <= out_mask[pick_id];
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk    (clk),
    .en     (grant_valid),
    .test_en(test_en),
    .gclk   (stage_clk)
  );

  for (genvar c = 0; c < COLS; c++) begin : g_stage
    logic [2:0]           id;
    logic [NUM_BANKS-1:0] in_bits;
    logic [NUM_BANKS-1:0] out_bits;

    always_ff @(posedge stage_clk) begin
      id       <= grant_id;
      in_bits  <= grant_in;
      out_bits <= grant_out;
    end

    assign grant[c].valid    = stage_valid[c];
    assign grant[c].id       = id;
    assign grant[c].in_mask  = in_bits;
    assign grant[c].out_mask = out_bits;
  end

  // busy: a grant still travelling, or some column not yet retired
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 3'd0;
    end else if (grant_fire) begin
      settle <= 3'(SETTLE);
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= running & ((pending_q != '0) | (settle != 3'd0) | grant_fire);
    end
  end

  // internal checks, judged once reset has acted
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(grant_fire && credit_ok != '1))
        else $error("scheduler: grant issued while a column has no credit");
      assert (!(grant_fire && !ready[pick_id]))
        else $error("scheduler: grant to a subgraph that is not ready");
    end
  end

endmodule
