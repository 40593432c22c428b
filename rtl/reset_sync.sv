// Reset synchronizer: the reset input passes two flip-flops, so that both its
// assertion and its release reach the domain at one clock edge, the second
// after the input changes (the third if the first stage misses it).
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  assign rst = ~stage[1];

endmodule
