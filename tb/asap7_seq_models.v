// ASAP7 flops and clock gate of a synthesized tile netlist, for Verilator, which cannot read the kit's UDP tables

module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
