// Four-state reset check of the synthesized tile
`timescale 1ns/1ps

module reset_x_tb;
  int reset_cycles = 20;
  int check_cycles = 200;

  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  wire  s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  [8:0] scan_out;

  cgra_tile dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .rst_core_n(rst_core_n),
    .rst_noc_n(rst_noc_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // 1.0 GHz and 1.1 GHz, clk_noc starting 0.3 ns late
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #0.4545 clk_noc = ~clk_noc;
  end

  int core_cycles = 0;
  int noc_cycles = 0;
  always @(posedge clk_core) core_cycles++;
  always @(posedge clk_noc) noc_cycles++;

  // control outputs, sampled on both edges of both clocks
  localparam int OUTPUTS = 12;
  string names [OUTPUTS];
  logic  values [OUTPUTS];
  int    unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  bit    released = 1'b0;
  bit    checking = 1'b0;
  int    samples = 0;
  int    failures = 0;
  int    data_unknown = 0;
  int    data_unknown_valid = 0;

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    for (int bit_index = 0; bit_index < 9; bit_index++) names[3 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1.0;
    end
  end

  task automatic sample();
    values[0] = s_axis_tready;
    values[1] = m_axis_tvalid;
    values[2] = m_axis_tlast;
    for (int bit_index = 0; bit_index < 9; bit_index++) values[3 + bit_index] = scan_out[bit_index];

    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (!released) last_unknown[index] = $realtime;
        if (checking) begin
          unknown[index]++;
          failures++;
          if (failures <= 10) $display("%.3f ns: %s is %b after reset", $realtime, names[index], values[index]);
        end
      end
    end

    // tdata may be X only while tvalid is low
    if (checking) begin
      samples++;
      if ($isunknown(m_axis_tdata)) begin
        data_unknown++;
        if (m_axis_tvalid === 1'b1) begin
          data_unknown_valid++;
          failures++;
          if (failures <= 10) $display("%.3f ns: m_axis_tdata is %h with m_axis_tvalid high", $realtime, m_axis_tdata);
        end
      end
    end
  endtask

  always @(clk_core or clk_noc) sample();

  initial begin
    int core_start;
    int noc_start;
    realtime release_time;

    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_cycles >= reset_cycles && noc_cycles >= reset_cycles);

    // release each reset on a falling edge of its own clock
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_noc) rst_noc_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    checking = 1'b1;
    core_start = core_cycles;
    noc_start = noc_cycles;
    $display("resets released at %.3f ns after %0d clk_core and %0d clk_noc cycles", release_time, core_cycles, noc_cycles);

    wait (core_cycles >= core_start + check_cycles && noc_cycles >= noc_start + check_cycles);
    @(negedge clk_noc);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (last_unknown[index] < 0.0)
        $display("%-14s known in every sample in reset, unknown in %0d samples after reset", names[index], unknown[index]);
      else
        $display("%-14s last unknown at %.3f ns in reset, unknown in %0d samples after reset",
                 names[index], last_unknown[index], unknown[index]);
    end
    $display("m_axis_tdata   unknown in %0d of %0d samples after reset, %0d of them with m_axis_tvalid high, %0d bits unknown now",
             data_unknown, samples, data_unknown_valid, $countbits(m_axis_tdata, 1'bx, 1'bz));
    $display("%0d samples over %0d clk_core and %0d clk_noc cycles after reset", samples,
             core_cycles - core_start, noc_cycles - noc_start);
    if (failures == 0 && samples > 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL %0d unknown samples", failures);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("RESET-X FAIL timeout");
    $finish;
  end
endmodule
