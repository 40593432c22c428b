// One column of the array: two PEs, the four banks beside them and the port
// that feeds the banks' data into the PEs
module cgra_column
  import cgra_pkg::*;
#(
  parameter int COL = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  // strip buses
  input  cfg_t                   cfg,
  input  host_wr_t               host_wr,

  // grants
  input  grant_t                 grant,
  output logic                   credit_ok,
  output logic                   pending,

  // bank status
  output logic [3:0]             has_data,
  output logic [3:0]             has_room,
  output logic [3:0][9:0]        count,
  output logic [3:0]             closed,
  output logic [3:0]             full,
  output logic [3:0]             drop,
  output logic [3:0][9:0]        drain_avail,
  output logic [3:0]             drain_en,

  // drain
  input  drain_cmd_t             drain_cmd,
  output logic                   drain_valid,
  output logic [31:0]            drain_data,

  // op counter strobes
  output logic [1:0]             fire,

  // mesh links, index = row
  input  token_t [1:0]           west_in_tok,
  input  logic   [1:0]           west_in_valid,
  output logic   [1:0]           west_in_ready,
  output token_t [1:0]           west_out_tok,
  output logic   [1:0]           west_out_valid,
  input  logic   [1:0]           west_out_ready,
  input  token_t [1:0]           east_in_tok,
  input  logic   [1:0]           east_in_valid,
  output logic   [1:0]           east_in_ready,
  output token_t [1:0]           east_out_tok,
  output logic   [1:0]           east_out_valid,
  input  logic   [1:0]           east_out_ready
);

  // bank side
  bank_wr_t [1:0]      pe_bank_out;
  logic     [1:0]      pe_bank_out_valid;
  logic     [3:0]      bank_ready;
  logic     [3:0][1:0] reader;
  logic     [3:0]      rd_req;
  logic     [3:0]      rd_ack;
  logic     [3:0]      rd_final;
  logic     [3:0]      rsp_valid;
  logic     [3:0]      rsp_drain;
  logic     [3:0]      rsp_offset;
  logic     [3:0]      rsp_two;
  logic     [3:0]      rsp_eoq;
  logic     [3:0]      rsp_last;
  logic     [3:0][31:0] rdata;

  // Drain commands are registered here before the banks decode them: from
  // out_engine at the east end to a bank in column 0 is the length of the strip.
  // Only this column's commands are loaded, so that synthesis keeps one copy of
  // the register in each column instead of merging them into one.
  drain_cmd_t drain_cmd_q;
  logic       drain_here;

  assign drain_here = drain_cmd.valid && (drain_cmd.bank[3:2] == 2'(COL));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_cmd_q.valid <= 1'b0;
    end else begin
      drain_cmd_q.valid <= drain_here;
    end
    if (drain_here) begin
      drain_cmd_q.bank  <= drain_cmd.bank;
      drain_cmd_q.count <= drain_cmd.count;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic drain_start;

    assign drain_start = drain_cmd_q.valid && (drain_cmd_q.bank[1:0] == 2'(k));

    bank_ctrl #(
      .INDEX (4 * COL + k)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .cfg          (cfg),
      .host_wr      (host_wr),
      .grant_input  (grant.valid && grant.in_mask[4 * COL + k]),
      .grant_output (grant.valid && grant.out_mask[4 * COL + k]),
      .pe_wr        (pe_bank_out),
      .pe_wr_valid  (pe_bank_out_valid),
      .pe_wr_ready  (bank_ready[k]),
      .reader       (reader[k]),
      .rd_req       (rd_req[k]),
      .rd_ack       (rd_ack[k]),
      .rd_final     (rd_final[k]),
      .drain_start  (drain_start),
      .drain_count  (drain_cmd_q.count),
      .rsp_valid    (rsp_valid[k]),
      .rsp_drain    (rsp_drain[k]),
      .rsp_offset   (rsp_offset[k]),
      .rsp_two      (rsp_two[k]),
      .rsp_eoq      (rsp_eoq[k]),
      .rsp_last     (rsp_last[k]),
      .rdata        (rdata[k]),
      .has_data     (has_data[k]),
      .has_room     (has_room[k]),
      .count        (count[k]),
      .closed       (closed[k]),
      .full         (full[k]),
      .drop         (drop[k]),
      .drain_avail  (drain_avail[k]),
      .drain_en     (drain_en[k])
    );
  end

  // bank data into the PEs
  token_t [1:0] bank_in_tok;
  logic   [1:0] bank_in_valid;
  logic   [1:0] bank_in_ready;
  logic   [1:0] lane_clear;
  logic   [1:0] lane_busy;

  col_port #(
    .COL (COL)
  ) u_col_port (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .grant_valid (grant.valid),
    .grant_id    (grant.id),
    .grant_mask  (grant.in_mask[4 * COL +: 4]),
    .reader      (reader),
    .rd_req      (rd_req),
    .rd_ack      (rd_ack),
    .rd_final    (rd_final),
    .rsp_valid   (rsp_valid),
    .rsp_offset  (rsp_offset),
    .rsp_two     (rsp_two),
    .rsp_eoq     (rsp_eoq),
    .rsp_last    (rsp_last),
    .rdata       (rdata),
    .pe_tok      (bank_in_tok),
    .pe_valid    (bank_in_valid),
    .pe_ready    (bank_in_ready),
    .lane_clear  (lane_clear),
    .lane_busy   (lane_busy)
  );

  // PEs, joined by the vertical link
  token_t [1:0] vert_tok;
  logic   [1:0] vert_valid;
  logic   [1:0] vert_ready;
  logic   [1:0] grant_room;
  logic   [1:0] busy;

  pe #(
    .ROW (0),
    .COL (COL)
  ) u_pe_top (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .cfg            (cfg),
    .grant_valid    (grant.valid),
    .grant_id       (grant.id),
    .grant_room     (grant_room[0]),
    .busy           (busy[0]),
    .fired          (fire[0]),
    .bank_in_tok    (bank_in_tok[0]),
    .bank_in_valid  (bank_in_valid[0]),
    .bank_in_ready  (bank_in_ready[0]),
    .vert_in_tok    (vert_tok[1]),
    .vert_in_valid  (vert_valid[1]),
    .vert_in_ready  (vert_ready[0]),
    .west_in_tok    (west_in_tok[0]),
    .west_in_valid  (west_in_valid[0]),
    .west_in_ready  (west_in_ready[0]),
    .east_in_tok    (east_in_tok[0]),
    .east_in_valid  (east_in_valid[0]),
    .east_in_ready  (east_in_ready[0]),
    .bank_out       (pe_bank_out[0]),
    .bank_out_valid (pe_bank_out_valid[0]),
    .bank_ready     (bank_ready),
    .vert_out_tok   (vert_tok[0]),
    .vert_out_valid (vert_valid[0]),
    .vert_out_ready (vert_ready[1]),
    .west_out_tok   (west_out_tok[0]),
    .west_out_valid (west_out_valid[0]),
    .west_out_ready (west_out_ready[0]),
    .east_out_tok   (east_out_tok[0]),
    .east_out_valid (east_out_valid[0]),
    .east_out_ready (east_out_ready[0])
  );

  pe #(
    .ROW (1),
    .COL (COL)
  ) u_pe_bot (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .cfg            (cfg),
    .grant_valid    (grant.valid),
    .grant_id       (grant.id),
    .grant_room     (grant_room[1]),
    .busy           (busy[1]),
    .fired          (fire[1]),
    .bank_in_tok    (bank_in_tok[1]),
    .bank_in_valid  (bank_in_valid[1]),
    .bank_in_ready  (bank_in_ready[1]),
    .vert_in_tok    (vert_tok[0]),
    .vert_in_valid  (vert_valid[0]),
    .vert_in_ready  (vert_ready[1]),
    .west_in_tok    (west_in_tok[1]),
    .west_in_valid  (west_in_valid[1]),
    .west_in_ready  (west_in_ready[1]),
    .east_in_tok    (east_in_tok[1]),
    .east_in_valid  (east_in_valid[1]),
    .east_in_ready  (east_in_ready[1]),
    .bank_out       (pe_bank_out[1]),
    .bank_out_valid (pe_bank_out_valid[1]),
    .bank_ready     (bank_ready),
    .vert_out_tok   (vert_tok[1]),
    .vert_out_valid (vert_valid[1]),
    .vert_out_ready (vert_ready[0]),
    .west_out_tok   (west_out_tok[1]),
    .west_out_valid (west_out_valid[1]),
    .west_out_ready (west_out_ready[1]),
    .east_out_tok   (east_out_tok[1]),
    .east_out_valid (east_out_valid[1]),
    .east_out_ready (east_out_ready[1])
  );

  // grant credit and pending grants
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= 1'b0;
      pending   <= 1'b0;
    end else begin
      credit_ok <= (&grant_room) && (&lane_clear);
      pending   <= (|busy) || (|lane_busy);
    end
  end

  // drain words, one bank at a time
  logic [3:0][31:0] bank_word;
  logic [31:0]      drain_word;
  logic             drain_response;

  for (genvar k = 0; k < 4; k++) begin : g_drain
    always_comb begin
      if (!(rsp_valid[k] && rsp_drain[k])) begin
        bank_word[k] = 32'd0;
      end else if (rsp_offset[k]) begin
        bank_word[k] = {16'd0, rdata[k][31:16]};
      end else if (!rsp_two[k]) begin
        bank_word[k] = {16'd0, rdata[k][15:0]};
      end else begin
        bank_word[k] = rdata[k];
      end
    end
  end

  assign drain_word     = bank_word[0] | bank_word[1] | bank_word[2] | bank_word[3];
  assign drain_response = |(rsp_valid & rsp_drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_response;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_response) begin
      drain_data <= drain_word;
    end
  end

endmodule
