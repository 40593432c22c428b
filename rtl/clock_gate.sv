// Integrated clock gate, mapped to ICGx1_ASAP7_75t_R in synthesis
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = en | test_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
