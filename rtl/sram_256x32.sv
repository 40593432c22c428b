// Single-port 256 x 32 SRAM wrapper
module sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        test_en
);

  // macro disabled during scan shift
  logic macro_enable;

  assign macro_enable = ce & ~test_en;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
