// Maps the clock_gate wrapper onto the kit's integrated clock gate
module clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);
  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );
endmodule
