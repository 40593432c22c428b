// Parallel-prefix (Sklansky) adder for the PE ALU and the multiplier's final sums, up to 64 bits
module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  always_comb begin
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    half_sum          = a ^ b;
    generate_bits     = a & b;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);

    // At each level a bit in the upper half of its block takes the group
    // signals of the top bit of the lower half, which this level leaves alone.
    for (int level = 0; level < 6; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          generate_bits[bit_index]  = generate_bits[bit_index] |
                                      (propagate_bits[bit_index] & generate_bits[((bit_index >> level) << level) - 1]);
          propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[((bit_index >> level) << level) - 1];
        end
      end
    end

    sum = half_sum ^ {generate_bits[WIDTH-2:0], carry_in};
  end

endmodule
