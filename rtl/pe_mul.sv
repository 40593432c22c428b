// 16 x 16 signed multiplier for the top-row PE, two-stage valid/ready pipeline.
// Stage one runs in the firing cycle: radix-4 Booth partial products and four
// carry-save levels reduce nine rows to a sum and a carry row, which are
// registered. Stage two does the carry-propagate add and, for MAC, adds the
// accumulator read in that same cycle, so back-to-back MACs into one register
// need no stall. The result is held in the stage register until every receiver
// has room.
module pe_mul #(
  parameter int TAG = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,

  // issue
  input  logic           in_valid,
  output logic           in_ready,
  input  logic [15:0]    a,
  input  logic [15:0]    b,
  input  logic [1:0]     kind,
  input  logic [TAG-1:0] in_tag,

  // result
  output logic           out_valid,
  input  logic           out_ready,
  input  logic [15:0]    acc,
  output logic [15:0]    result,
  output logic [TAG-1:0] out_tag
);

  // checks are armed by the first reset so that power-up state is never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] KIND_MUL  = 2'd0;
  localparam logic [1:0] KIND_MULH = 2'd1;
  localparam logic [1:0] KIND_MAC  = 2'd2;

  // Product bits above 30 are never used, so every row is 31 bits wide.
  localparam int W = 31;

  typedef logic [W-1:0] row_t;

  function automatic row_t csa_sum(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t csa_carry(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Booth partial products
  row_t [7:0] partial;
  row_t correction;

  always_comb begin
    correction = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic        negative;
      logic [16:0] magnitude;
      row_t        extended;

      digit     = {b[2*j+1], b[2*j], (j == 0) ? 1'b0 : b[2*j-1]};
      one       = digit[0] ^ digit[1];
      two       = (digit == 3'b011) || (digit == 3'b100);
      negative  = digit[2] && (digit != 3'b111);
      magnitude = two ? {a, 1'b0} : (one ? {a[15], a} : 17'd0);
      extended  = row_t'(signed'(magnitude));
      partial[j] = (negative ? ~extended : extended) << (2 * j);
      correction[2*j] = negative;
    end
  end

  // Four carry-save levels, nine rows to two. The operand path ends well ahead
  // of the firing decision that enables the stage register, so the levels sit
  // here rather than ahead of the adders in stage two.
  row_t [5:0] level1;
  row_t [3:0] level2;
  row_t [2:0] level3;
  row_t [1:0] level4;

  always_comb begin
    level1[0] = csa_sum  (partial[0], partial[1], partial[2]);
    level1[1] = csa_carry(partial[0], partial[1], partial[2]);
    level1[2] = csa_sum  (partial[3], partial[4], partial[5]);
    level1[3] = csa_carry(partial[3], partial[4], partial[5]);
    level1[4] = csa_sum  (partial[6], partial[7], correction);
    level1[5] = csa_carry(partial[6], partial[7], correction);

    level2[0] = csa_sum  (level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum  (level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);

    level3[0] = csa_sum  (level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    level4[0] = csa_sum  (level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  end

  // stage register
  logic           stage_valid;
  row_t [1:0]     stage_rows;
  logic [1:0]     stage_kind;
  logic [TAG-1:0] stage_tag;

  assign in_ready  = !stage_valid || out_ready;
  assign out_valid = stage_valid;
  assign out_tag   = stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (in_valid) begin
      stage_valid <= 1'b1;
    end else if (out_ready) begin
      stage_valid <= 1'b0;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_rows <= level4;
    stage_kind <= kind;
    stage_tag  <= in_tag;
  end

  // final sum
  row_t product;

  prefix_adder #(
    .WIDTH (W)
  ) u_product (
    .a        (stage_rows[0]),
    .b        (stage_rows[1]),
    .carry_in (1'b0),
    .sum      (product)
  );

  // The accumulator joins the carry-save rows, so MAC needs one 16-bit adder.
  logic [15:0] mac_sum;
  logic [15:0] accumulate_sum;
  logic [15:0] accumulate_carry;

  assign accumulate_sum   = stage_rows[0][15:0] ^ stage_rows[1][15:0] ^ acc;
  assign accumulate_carry = {((stage_rows[0][14:0] & stage_rows[1][14:0]) |
                              (stage_rows[0][14:0] & acc[14:0]) |
                              (stage_rows[1][14:0] & acc[14:0])), 1'b0};

  prefix_adder #(
    .WIDTH (16)
  ) u_accumulate (
    .a        (accumulate_sum),
    .b        (accumulate_carry),
    .carry_in (1'b0),
    .sum      (mac_sum)
  );

  always_comb begin
    case (stage_kind)
      KIND_MUL:  result = product[15:0];
      KIND_MULH: result = product[30:15];
      KIND_MAC:  result = mac_sum;
      default:   result = product[15:0];
    endcase
  end

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(in_valid && !in_ready))
        else $error("pe_mul: issue while stage one cannot advance");
    end
  end

endmodule
