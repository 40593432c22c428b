// Joins a column's four banks to the bank inputs of its two PEs. Each lane (top,
// bottom) keeps the grants in order, picks for each the bank of its column in
// the input mask whose reader is this lane, and reads that bank until the bank
// marks the end of the quantum. Reads are issued against free pair FIFO entries,
// counting reads in flight, and the FIFO hands one element per cycle to the PE.
module col_port
  import cgra_pkg::*;
#(
  parameter int COL = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic                  grant_valid,
  input  logic [2:0]            grant_id,
  input  logic [3:0]            grant_mask,
  input  logic [3:0][1:0]       reader,

  // bank reads
  output logic [3:0]            rd_req,
  input  logic [3:0]            rd_ack,
  input  logic [3:0]            rd_final,
  input  logic [3:0]            rsp_valid,
  input  logic [3:0]            rsp_offset,
  input  logic [3:0]            rsp_two,
  input  logic [3:0]            rsp_eoq,
  input  logic [3:0]            rsp_last,
  input  logic [3:0][31:0]      rdata,

  // PE bank inputs, [0] top, [1] bottom
  output token_t [1:0]          pe_tok,
  output logic   [1:0]          pe_valid,
  input  logic   [1:0]          pe_ready,

  output logic   [1:0]          lane_clear,
  output logic   [1:0]          lane_busy
);

  logic [1:0][3:0] lane_request;

  assign rd_req = lane_request[0] | lane_request[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam logic [1:0] CODE = (lane == 0) ? PORT_TOP : PORT_BOT;

    // grant queue
    logic [3:0][2:0] queue_id;
    logic [3:0][1:0] queue_bank;
    logic [2:0] inject_pointer;
    logic [2:0] read_pointer;
    logic [2:0] tail_pointer;
    logic [2:0] occupancy;
    logic [3:0] match;
    logic [1:0] match_bank;
    logic       queue_push;
    logic       retire;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        match[k] = grant_valid && grant_mask[k] && (reader[k] == CODE);
      end
      match_bank = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (match[k]) begin
          match_bank = 2'(k);
        end
      end
    end

    assign queue_push = |match;
    assign occupancy  = tail_pointer - inject_pointer;

    // reads
    logic       reading;
    logic [2:0] credit;
    logic [1:0] current_bank;
    logic       request;
    logic       acknowledge;
    logic       quantum_read;

    assign reading      = (read_pointer != tail_pointer);
    assign current_bank = queue_bank[read_pointer[1:0]];
    assign request      = reading && (credit != 3'd0);
    assign acknowledge  = request && rd_ack[current_bank];
    assign quantum_read = acknowledge && rd_final[current_bank];

    always_comb begin
      lane_request[lane] = 4'd0;
      lane_request[lane][current_bank] = request;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        inject_pointer <= 3'd0;
        read_pointer   <= 3'd0;
        tail_pointer   <= 3'd0;
      end else begin
        if (queue_push) begin
          tail_pointer <= tail_pointer + 3'd1;
        end
        if (quantum_read) begin
          read_pointer <= read_pointer + 3'd1;
        end
        if (retire) begin
          inject_pointer <= inject_pointer + 3'd1;
        end
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_queue
      logic queue_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (queue_push && (tail_pointer[1:0] == 2'(slot))),
        .test_en (test_en),
        .gclk    (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        queue_id[slot]   <= grant_id;
        queue_bank[slot] <= match_bank;
      end
    end

    // reads in flight: address register, then SRAM access
    logic       access_valid;
    logic [1:0] access_bank;
    logic       response_valid;
    logic [1:0] response_bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        access_valid   <= 1'b0;
        response_valid <= 1'b0;
      end else begin
        access_valid   <= acknowledge;
        response_valid <= access_valid;
      end
    end

    // The bank registers are only looked at with their valid bits. The response
    // bank is also kept one-hot, so the data select is one AND-OR level.
    logic [3:0] response_select;

    always_ff @(posedge clk) begin
      access_bank     <= current_bank;
      response_bank   <= access_bank;
      response_select <= 4'd1 << access_bank;
    end

    // pair FIFO
    typedef struct packed {
      logic [31:0] data;
      logic        offset;
      logic        two;
      logic        eoq;
      logic        last;
    } pair_t;

    pair_t [3:0] pair;
    logic [3:0][2:0] pair_age;
    logic [1:0] pair_write_pointer;
    logic [1:0] pair_read_pointer;
    logic [2:0] pair_count;
    logic       second;
    pair_t      pair_head;
    logic       send;
    logic       final_element;
    logic       pair_pop;

    logic [3:0] pair_read_select;

    always_comb begin
      pair_head = '0;
      for (int slot = 0; slot < 4; slot++) begin
        pair_head = pair_head | (pair[slot] & {$bits(pair_t){pair_read_select[slot]}});
      end
    end

    assign final_element = !pair_head.two || second;
    assign send          = (pair_count != 3'd0) && pe_ready[lane];
    assign pair_pop      = send && final_element;
    assign retire        = send && pair_head.eoq && final_element;

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_write_pointer <= 2'd0;
        pair_read_pointer  <= 2'd0;
        pair_read_select   <= 4'b0001;
        pair_count         <= 3'd0;
        second             <= 1'b0;
        credit             <= 3'd4;
      end else begin
        if (response_valid) begin
          pair_write_pointer <= pair_write_pointer + 2'd1;
        end
        if (pair_pop) begin
          pair_read_pointer <= pair_read_pointer + 2'd1;
          pair_read_select  <= {pair_read_select[2:0], pair_read_select[3]};
        end
        pair_count <= pair_count + 3'(response_valid) - 3'(pair_pop);
        if (send) begin
          second <= !final_element;
        end
        credit <= credit - 3'(acknowledge) + 3'(pair_pop);
      end
    end

    pair_t arriving;

    always_comb begin
      arriving.data = 32'd0;
      for (int k = 0; k < 4; k++) begin
        arriving.data = arriving.data | (rdata[k] & {32{response_select[k]}});
      end
    end

    assign arriving.offset = rsp_offset[response_bank];
    assign arriving.two    = rsp_two[response_bank];
    assign arriving.eoq    = rsp_eoq[response_bank];
    assign arriving.last   = rsp_last[response_bank];

    for (genvar slot = 0; slot < 4; slot++) begin : g_pair
      logic pair_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (response_valid && (pair_write_pointer == 2'(slot))),
        .test_en (test_en),
        .gclk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair[slot] <= arriving;
      end
    end

    // Elements leave in grant order, so the oldest grant gives their ID.
    assign pe_valid[lane]    = send;
    assign pe_tok[lane].data = (pair_head.offset || second) ? pair_head.data[31:16] : pair_head.data[15:0];
    assign pe_tok[lane].id   = queue_id[inject_pointer[1:0]];
    assign pe_tok[lane].eoq  = pair_head.eoq && final_element;
    assign pe_tok[lane].last = pair_head.last && final_element;

    assign lane_clear[lane] = (occupancy <= 3'd1);
    assign lane_busy[lane]  = (occupancy != 3'd0);

    // Cycles since the address register was loaded, not counting cycles in
    // which the PE buffer was full or an older element went out. Used by the
    // latency check only.
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (response_valid && (2'(slot) == pair_write_pointer)) begin
          pair_age[slot] <= 3'd2;
        end else if (pe_ready[lane] && !send && (pair_age[slot] != 3'd7)) begin
          pair_age[slot] <= pair_age[slot] + 3'd1;
        end
      end
    end

    // checks, armed by the first reset so that power-up state is never judged
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert (!(queue_push && occupancy == 3'd4))
          else $error("col_port %0d lane %0d: grant queue overflow", COL, lane);
        assert (!(response_valid && pair_count == 3'd4 && !pair_pop))
          else $error("col_port %0d lane %0d: pair FIFO overflow", COL, lane);
        assert (!(response_valid && !rsp_valid[response_bank]))
          else $error("col_port %0d lane %0d: no read response two cycles after the address", COL, lane);
        assert (!(send && !second && (pair_age[pair_read_pointer] > 3'd3)))
          else $error("col_port %0d lane %0d: first element of a pair reached the PE more than 4 cycles after its address",
                      COL, lane);
      end
    end
  end

endmodule
