// Bad input of reset-cones-bad: a reset synchronizer that asserts its output asynchronously and releases it on
// the second edge, so its output reaches the D pins of synchronous-reset registers at any time in the cycle.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst = ~stage[1];

endmodule
