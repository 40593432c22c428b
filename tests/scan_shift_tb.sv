// Scan shift through every chain of the placed netlist
`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int NOC_CHAIN = 8;
  localparam int PATTERN = 96;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire  [63:0] m_axis_tdata;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  s_axis_tready;

  cgra_tile dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .rst_core_n(1'b1),
    .rst_noc_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both shift clocks at 100 MHz, clk_noc a third of a period behind
  always #5 clk_core = ~clk_core;
  initial begin
    #3.3;
    forever #5 clk_noc = ~clk_noc;
  end

  localparam int DEPTH = 16384;

  int length [CHAINS];
  int inverted [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][DEPTH];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycle [CHAINS];
  bit done [CHAINS];

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) length[chain] = value;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) inverted[chain] = value;
      if (length[chain] < 1 || length[chain] + PATTERN >= DEPTH || inverted[chain] < 0) begin
        $display("SCAN FAIL no usable length or inversion for chain %0d", chain);
        $finish;
      end
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
  end

  // Each chain gets its own pseudo-random stream on the falling edge of its clock. The bit that went in
  // length cycles earlier must show at scan_out, inverted when the length is odd.
  task automatic shift(input int chain);
    logic expected;
    if (done[chain]) return;
    if (cycle[chain] >= length[chain]) begin
      expected = sent[chain][cycle[chain] - length[chain]] ^ inverted[chain][0];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 4) begin
          $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle[chain], scan_out[chain], expected);
        end
        errors[chain]++;
      end
      checked[chain]++;
      if (checked[chain] == PATTERN) done[chain] = 1'b1;
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    scan_in[chain] = lfsr[chain][0];
    sent[chain][cycle[chain]] = lfsr[chain][0];
    cycle[chain]++;
  endtask

  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != NOC_CHAIN) shift(chain);
    end
  end

  always @(negedge clk_noc) begin
    shift(NOC_CHAIN);
  end

  initial begin
    int failed;
    int finished;
    finished = 0;
    while (finished < CHAINS) begin
      @(posedge clk_core);
      finished = 0;
      for (int chain = 0; chain < CHAINS; chain++) finished += done[chain];
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d", chain);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("SCAN FAIL timeout");
    $finish;
  end
endmodule
