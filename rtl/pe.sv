// Processing element: four two-entry input buffers, an eight-entry configuration
// store indexed by subgraph ID, two local registers and a queue of granted IDs.
// Quanta are served in grant order. The entry of the next grant is copied into
// the active-entry register while the previous quantum takes its eoq firing, so
// the firing decision reads only registered buffer heads, readies and active
// fields, and a subgraph switch costs no cycle. Top-row PEs hand MUL, MULH and
// MAC to the pipelined multiplier u_mul.
module pe
  import cgra_pkg::*;
#(
  parameter int ROW = 0,
  parameter int COL = 0
) (
  input  logic      clk,
  input  logic      rst,
  input  logic      test_en,

  input  cfg_t      cfg,
  input  logic      grant_valid,
  input  logic [2:0] grant_id,
  output logic      grant_room,
  output logic      busy,
  output logic      fired,

  // inputs
  input  token_t    bank_in_tok,
  input  logic      bank_in_valid,
  output logic      bank_in_ready,
  input  token_t    vert_in_tok,
  input  logic      vert_in_valid,
  output logic      vert_in_ready,
  input  token_t    west_in_tok,
  input  logic      west_in_valid,
  output logic      west_in_ready,
  input  token_t    east_in_tok,
  input  logic      east_in_valid,
  output logic      east_in_ready,

  // outputs
  output bank_wr_t  bank_out,
  output logic      bank_out_valid,
  input  logic [3:0] bank_ready,
  output token_t    vert_out_tok,
  output logic      vert_out_valid,
  input  logic      vert_out_ready,
  output token_t    west_out_tok,
  output logic      west_out_valid,
  input  logic      west_out_ready,
  output token_t    east_out_tok,
  output logic      east_out_valid,
  input  logic      east_out_ready
);

  // checks are armed by the first reset so that power-up state is never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int ENTRY_BITS = 41;
  localparam logic [2:0] PE_INDEX = 3'(4 * ROW + COL);

  // input and output index order
  localparam int BANK = 0;
  localparam int VERT = 1;
  localparam int WEST = 2;
  localparam int EAST = 3;

  // configuration store
  logic [7:0][ENTRY_BITS-1:0] store;
  logic                  config_hit;

  assign config_hit = cfg.valid && (cfg.kind == CFG_CONFIG) && (cfg.data[58:56] == PE_INDEX);

  for (genvar entry = 0; entry < 8; entry++) begin : g_store
    logic write_enable;
    logic entry_clk;

    assign write_enable = config_hit && (cfg.data[55:52] == 4'd0) && (cfg.data[50:48] == 3'(entry));

    clock_gate u_gate (
      .clk     (clk),
      .en      (write_enable),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= cfg.data[ENTRY_BITS-1:0];
    end

    assign store[entry] = entry_value;
  end

  // input buffers
  token_t [3:0] in_tok;
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [3:0] pop;
  token_t [3:0] head;
  logic [3:0] head_valid;

  assign in_tok[BANK] = bank_in_tok;
  assign in_tok[VERT] = vert_in_tok;
  assign in_tok[WEST] = west_in_tok;
  assign in_tok[EAST] = east_in_tok;
  assign in_valid     = {east_in_valid, west_in_valid, vert_in_valid, bank_in_valid};
  assign bank_in_ready = in_ready[BANK];
  assign vert_in_ready = in_ready[VERT];
  assign west_in_ready = in_ready[WEST];
  assign east_in_ready = in_ready[EAST];

  for (genvar port = 0; port < 4; port++) begin : g_buffer
    token_t     tail;
    logic       tail_valid;
    logic [1:0] count;
    logic [1:0] count_next;

    assign count      = 2'(head_valid[port]) + 2'(tail_valid);
    assign count_next = count + 2'(in_valid[port]) - 2'(pop[port]);

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[port] <= 1'b0;
        tail_valid       <= 1'b0;
        in_ready[port]   <= 1'b0;
      end else begin
        head_valid[port] <= (count_next != 2'd0);
        tail_valid       <= (count_next == 2'd2);
        in_ready[port]   <= (count_next != 2'd2);
      end
    end

    logic head_clk;
    logic tail_clk;

    clock_gate u_head_gate (
      .clk     (clk),
      .en      (!head_valid[port] || pop[port]),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    clock_gate u_tail_gate (
      .clk     (clk),
      .en      (in_valid[port]),
      .test_en (test_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head[port] <= tail_valid ? tail : in_tok[port];
    end

    always_ff @(posedge tail_clk) begin
      tail <= in_tok[port];
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert (!(in_valid[port] && count == 2'd2))
          else $error("pe(%0d,%0d): input %0d written while full", ROW, COL, port);
        assert (!(pop[port] && !head_valid[port]))
          else $error("pe(%0d,%0d): input %0d popped while empty", ROW, COL, port);
      end
    end
  end

  // grant queue
  logic [3:0][2:0] queue_id;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_empty;
  logic       queue_push;
  logic       queue_pop;
  logic [2:0] queue_count_next;

  assign queue_empty      = (queue_count == 3'd0);
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_id[queue_tail] <= grant_id;
    end
  end

  // active entry
  logic        active_valid;
  logic        active_enable;
  logic [2:0]  active_id;
  logic [3:0]  active_op;
  logic [7:0]  active_source_a;
  logic [7:0]  active_source_b;
  logic        active_subtract;
  logic [3:0][1:0] active_select;
  logic [3:0]  active_writes;
  logic [3:0]  active_reads;
  logic [1:0]  active_wreg;
  logic        active_wsrc;
  logic [1:0]  active_bank;
  logic        active_steer;
  logic [15:0] active_immediate;
  logic        active_multiply;
  logic [1:0]  active_register_reads;
  logic [1:0]  active_register_writes;

  // multiply ops write their register in the last stage
  assign active_register_writes = {!active_multiply && (active_wreg == 2'd2),
                                   !active_multiply && (active_wreg == 2'd1)};

  logic [2:0]            next_id;
  logic                  next_valid;
  logic [ENTRY_BITS-1:0] next_entry;
  logic                  retire;
  logic                  load;
  logic                  eoq_firing;
  logic                  active_valid_next;

  assign next_id    = queue_empty ? grant_id : queue_id[queue_head];
  assign next_valid = !queue_empty || grant_valid;
  assign next_entry = store[next_id];
  assign retire     = active_valid && (!active_enable || eoq_firing);
  assign load       = next_valid && (!active_valid || retire);
  assign queue_pop  = load && !queue_empty;
  assign queue_push = grant_valid && !(load && queue_empty);
  assign active_valid_next = load || (active_valid && !retire);

  // entry decode for the active register
  logic [3:0] decode_op;
  logic [2:0] decode_source_a;
  logic [2:0] decode_source_b;
  logic       decode_multiply;
  logic [3:0] decode_reads;
  logic [3:0] decode_writes;
  logic [1:0] decode_register_reads;
  logic [1:0] decode_wreg;
  logic       decode_enable;

  always_comb begin
    decode_op       = (next_entry[4:1] == 4'd15) ? OP_PASS : next_entry[4:1];
    decode_source_a = next_entry[7:5];
    decode_source_b = next_entry[10:8];
    decode_wreg     = (next_entry[20:19] == 2'd3) ? 2'd0 : next_entry[20:19];
    decode_multiply = (decode_op == OP_MUL) || (decode_op == OP_MULH) || (decode_op == OP_MAC);

    decode_reads = 4'd0;
    if (!decode_source_a[2]) begin
      decode_reads[decode_source_a[1:0]] = 1'b1;
    end
    if (!decode_source_b[2]) begin
      decode_reads[decode_source_b[1:0]] = 1'b1;
    end

    decode_register_reads = {(decode_source_a == SRC_R1) || (decode_source_b == SRC_R1),
                             (decode_source_a == SRC_R0) || (decode_source_b == SRC_R0)};

    for (int output_index = 0; output_index < 4; output_index++) begin
      logic [1:0] select;
      select = next_entry[11 + 2*output_index +: 2];
      decode_writes[output_index] = (select == OUT_RESULT) || (select == OUT_OPA);
    end

    // An entry that reads no input, or a multiply in the bottom row, does not use the PE.
    decode_enable = next_entry[0] && (decode_reads != 4'd0) && !(decode_multiply && (ROW != 0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= active_valid_next;
    end
  end

  logic active_clk;

  clock_gate u_active_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_enable          <= decode_enable;
    active_id              <= next_id;
    active_op              <= decode_op;
    active_source_a        <= 8'(1) << decode_source_a;
    active_source_b        <= 8'(1) << decode_source_b;
    active_subtract        <= (decode_op != OP_ADD);
    active_writes          <= decode_writes;
    active_reads           <= decode_reads;
    active_wreg            <= decode_wreg;
    active_wsrc            <= next_entry[21];
    active_bank            <= next_entry[23:22];
    active_steer           <= next_entry[24];
    active_immediate       <= next_entry[40:25];
    active_multiply        <= decode_multiply;
    active_register_reads  <= decode_register_reads;
    for (int output_index = 0; output_index < 4; output_index++) begin
      active_select[output_index] <= next_entry[11 + 2*output_index +: 2];
    end
  end

  // local registers
  logic [1:0][15:0] local_register;

  // multiply pipeline tag
  typedef struct packed {
    logic [3:0]  writes;
    logic [7:0]  select;
    logic [1:0]  wreg;
    logic        wsrc;
    logic        accumulate;
    logic [1:0]  bank;
    logic        steer;
    logic [2:0]  id;
    logic        eoq;
    logic        last;
    logic [15:0] operand_a;
    logic [15:0] operand_b;
  } multiply_tag_t;

  logic          multiply_in_ready;
  logic          multiply_out_valid;
  logic          multiply_out_ready;
  logic [15:0]   multiply_result;
  multiply_tag_t multiply_tag;
  logic [1:0]    multiply_register_writes;

  // firing rule
  logic [3:0]  head_match;
  logic        inputs_ready;
  logic [3:0]  output_ready;
  logic        outputs_ready;
  logic        alu_hazard;
  logic        multiply_hazard;
  logic        fire;
  logic        token_eoq;
  logic        token_last;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_match[port] = head_valid[port] && (head[port].id == active_id);
    end
  end

  assign inputs_ready = &(~active_reads | head_match);

  // Bank writes leave through an output register, so the ALU result only has to
  // reach the PE's own flops. The register takes a new result in the cycle the
  // bank takes the old one.
  bank_wr_t bank_stage;
  logic     bank_stage_valid;
  logic     bank_stage_leave;
  logic     bank_stage_free;

  assign bank_stage_leave = bank_stage_valid &&
                            (bank_stage.steer ? (bank_ready[bank_stage.bank] && bank_ready[bank_stage.bank ^ 2'd1])
                                              : bank_ready[bank_stage.bank]);
  assign bank_stage_free  = !bank_stage_valid || bank_stage_leave;

  assign output_ready[BANK] = bank_stage_free;
  assign output_ready[VERT] = vert_out_ready;
  assign output_ready[WEST] = west_out_ready;
  assign output_ready[EAST] = east_out_ready;
  assign outputs_ready = &(~active_writes | output_ready);

  // An ALU result must not pass a multiply result on the same link, and a
  // register access must wait for a pending multiply write to that register.
  assign alu_hazard = multiply_out_valid &&
                      (|(multiply_tag.writes & active_writes) ||
                       |(multiply_register_writes & (active_register_reads | active_register_writes)));
  assign multiply_hazard = multiply_out_valid && |(multiply_register_writes & active_register_reads);

  assign fire = active_valid && active_enable && inputs_ready &&
                (active_multiply ? (multiply_in_ready && !multiply_hazard)
                                 : (outputs_ready && !alu_hazard));

  logic [3:0] head_eoq;
  logic [3:0] head_last;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_eoq[port]  = head[port].eoq;
      head_last[port] = head[port].last;
    end
  end

  assign token_eoq  = &(~active_reads | head_eoq);
  assign token_last = |(active_reads & head_last);
  assign eoq_firing = fire && token_eoq;
  assign pop        = fire ? active_reads : 4'd0;

  // operands and ALU
  logic [7:0][15:0] source_value;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] alu_result;

  assign source_value[SRC_BANK] = head[BANK].data;
  assign source_value[SRC_VERT] = head[VERT].data;
  assign source_value[SRC_WEST] = head[WEST].data;
  assign source_value[SRC_EAST] = head[EAST].data;
  assign source_value[SRC_R0]   = local_register[0];
  assign source_value[SRC_R1]   = local_register[1];
  assign source_value[SRC_IMM]  = active_immediate;
  assign source_value[SRC_ZERO] = 16'd0;

  // Source selects are one-hot in the active register, so an operand is one AND-OR level.
  always_comb begin
    operand_a = 16'd0;
    operand_b = 16'd0;
    for (int source = 0; source < 8; source++) begin
      operand_a = operand_a | (source_value[source] & {16{active_source_a[source]}});
      operand_b = operand_b | (source_value[source] & {16{active_source_b[source]}});
    end
  end

  // one adder for ADD, SUB and the signed compares
  logic [16:0] arithmetic;
  logic        less;

  prefix_adder #(
    .WIDTH (17)
  ) u_adder (
    .a        ({operand_a[15], operand_a}),
    .b        ({operand_b[15], operand_b} ^ {17{active_subtract}}),
    .carry_in (active_subtract),
    .sum      (arithmetic)
  );

  assign less = arithmetic[16];

  always_comb begin
    case (active_op)
      OP_ADD:  alu_result = arithmetic[15:0];
      OP_SUB:  alu_result = arithmetic[15:0];
      OP_AND:  alu_result = operand_a & operand_b;
      OP_OR:   alu_result = operand_a | operand_b;
      OP_XOR:  alu_result = operand_a ^ operand_b;
      OP_SHL:  alu_result = operand_a << operand_b[3:0];
      OP_SHRA: alu_result = 16'($signed(operand_a) >>> operand_b[3:0]);
      OP_MIN:  alu_result = less ? operand_a : operand_b;
      OP_MAX:  alu_result = less ? operand_b : operand_a;
      OP_CLT:  alu_result = {15'd0, less};
      OP_CEQ:  alu_result = {15'd0, operand_a == operand_b};
      default: alu_result = operand_a;
    endcase
  end

  // multiplier
  if (ROW == 0) begin : g_multiplier
    multiply_tag_t issue_tag;
    logic [15:0]   accumulator;
    logic [1:0]    kind;

    assign kind = (active_op == OP_MULH) ? 2'd1 : ((active_op == OP_MAC) ? 2'd2 : 2'd0);

    always_comb begin
      issue_tag.writes     = active_writes;
      issue_tag.select     = active_select;
      issue_tag.wreg       = active_wreg;
      issue_tag.wsrc       = active_wsrc;
      issue_tag.accumulate = (active_op == OP_MAC);
      issue_tag.bank       = active_bank;
      issue_tag.steer      = active_steer;
      issue_tag.id         = active_id;
      issue_tag.eoq        = token_eoq;
      issue_tag.last       = token_last;
      issue_tag.operand_a  = operand_a;
      issue_tag.operand_b  = operand_b;
    end

    // MAC reads its accumulator in the last stage
    assign accumulator = (multiply_tag.wreg == 2'd1) ? local_register[0] :
                         ((multiply_tag.wreg == 2'd2) ? local_register[1] : 16'd0);

    pe_mul #(
      .TAG ($bits(multiply_tag_t))
    ) u_mul (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .in_valid  (fire && active_multiply),
      .in_ready  (multiply_in_ready),
      .a         (operand_a),
      .b         (operand_b),
      .kind      (kind),
      .in_tag    (issue_tag),
      .out_valid (multiply_out_valid),
      .out_ready (multiply_out_ready),
      .acc       (accumulator),
      .result    (multiply_result),
      .out_tag   (multiply_tag)
    );
  end else begin : g_no_multiplier
    assign multiply_in_ready  = 1'b0;
    assign multiply_out_valid = 1'b0;
    assign multiply_result    = 16'd0;
    assign multiply_tag       = '0;
  end

  logic [3:0] multiply_output_ready;
  logic       multiply_leave;

  assign multiply_register_writes = (multiply_tag.wreg == 2'd1) ? 2'b01 :
                                    ((multiply_tag.wreg == 2'd2) ? 2'b10 : 2'b00);

  assign multiply_output_ready[BANK] = bank_stage_free;
  assign multiply_output_ready[VERT] = vert_out_ready;
  assign multiply_output_ready[WEST] = west_out_ready;
  assign multiply_output_ready[EAST] = east_out_ready;
  assign multiply_out_ready = &(~multiply_tag.writes | multiply_output_ready);
  assign multiply_leave     = multiply_out_valid && multiply_out_ready;

  // outputs
  logic   [3:0] output_valid;
  token_t [3:0] output_token;
  logic         output_cond;

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
    logic [1:0] multiply_select;

    assign multiply_select = multiply_tag.select[2*output_index +: 2];

    always_comb begin
      if (multiply_leave && multiply_tag.writes[output_index]) begin
        output_valid[output_index]      = 1'b1;
        output_token[output_index].data = (multiply_select == OUT_OPA) ? multiply_tag.operand_a : multiply_result;
        output_token[output_index].id   = multiply_tag.id;
        output_token[output_index].eoq  = multiply_tag.eoq;
        output_token[output_index].last = multiply_tag.last;
      end else begin
        output_valid[output_index]      = fire && !active_multiply && active_writes[output_index];
        output_token[output_index].data = (active_select[output_index] == OUT_OPA) ? operand_a : alu_result;
        output_token[output_index].id   = active_id;
        output_token[output_index].eoq  = token_eoq;
        output_token[output_index].last = token_last;
      end
    end
  end

  assign output_cond = (multiply_leave && multiply_tag.writes[BANK]) ? multiply_result[0] : alu_result[0];

  bank_wr_t bank_result;
  logic     bank_clk;

  assign bank_result.data  = output_token[BANK].data;
  assign bank_result.bank  = (multiply_leave && multiply_tag.writes[BANK]) ? multiply_tag.bank : active_bank;
  assign bank_result.steer = (multiply_leave && multiply_tag.writes[BANK]) ? multiply_tag.steer : active_steer;
  assign bank_result.cond  = output_cond;
  assign bank_result.eoq   = output_token[BANK].eoq;
  assign bank_result.last  = output_token[BANK].last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_stage_valid <= 1'b0;
    end else begin
      bank_stage_valid <= output_valid[BANK] || !bank_stage_free;
    end
  end

  clock_gate u_bank_gate (
    .clk     (clk),
    .en      (output_valid[BANK]),
    .test_en (test_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_stage <= bank_result;
  end

  assign bank_out       = bank_stage;
  assign bank_out_valid = bank_stage_valid;

  assign vert_out_valid = output_valid[VERT];
  assign vert_out_tok   = output_token[VERT];
  assign west_out_valid = output_valid[WEST];
  assign west_out_tok   = output_token[WEST];
  assign east_out_valid = output_valid[EAST];
  assign east_out_tok   = output_token[EAST];

  // local register writes
  for (genvar index = 0; index < 2; index++) begin : g_register
    always_ff @(posedge clk) begin
      if (config_hit && (cfg.data[55:52] == 4'(index + 1))) begin
        local_register[index] <= cfg.data[15:0];
      end else if (multiply_leave && multiply_register_writes[index]) begin
        local_register[index] <= (multiply_tag.wsrc && !multiply_tag.accumulate) ? multiply_tag.operand_b
                                                                                 : multiply_result;
      end else if (fire && !active_multiply && active_register_writes[index]) begin
        local_register[index] <= active_wsrc ? operand_b : alu_result;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      fired <= 1'b0;
      busy  <= 1'b0;
    end else begin
      fired <= fire;
      busy  <= active_valid_next || (queue_count_next != 3'd0);
    end
  end

  assign grant_room = (queue_count <= 3'd2);

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(queue_push && queue_count == 3'd4 && !queue_pop))
        else $error("pe(%0d,%0d): grant queue overflow", ROW, COL);
    end
  end

endmodule
