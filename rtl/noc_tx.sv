// Outbound stream: asynchronous FIFO from clk_core to clk_noc and the
// m_axis register slice at the east pins. The write side counts finished
// packets in Gray code and the read side starts a packet only while that
// count is ahead of its own, so m_axis never waits inside a packet. A core
// reset alone rewinds the write pointer to the last packet boundary and
// leaves published packets to drain.
module noc_tx #(
  parameter int DEPTH = 8,
  localparam int PW   = $clog2(DEPTH) + 1
) (
  input  logic        clk_core,
  input  logic        rst_noc_core,
  input  logic        test_en,
  input  logic        rst_core,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic [PW-1:0] free,

  input  logic        clk_noc,
  input  logic        rst_noc_noc,
  input  logic        rst_noc_port,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int AW = PW - 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [64:0] entries [DEPTH];
  logic [PW-1:0] read_gray;
  logic [PW-1:0]  packets_gray;

  // write side
  logic [PW-1:0] write_bin;
  logic [PW-1:0] boundary_bin;
  logic [PW-1:0] packets_bin;
  logic [PW-1:0] read_gray_sync;
  logic [PW-1:0] read_bin_sync;
  logic [PW-1:0] used;
  logic       write_enable;

  sync_2ff #(
    .WIDTH(PW)
  ) u_sync_read (
    .clk(clk_core),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign read_bin_sync = from_gray(read_gray_sync);
  assign used          = write_bin - read_bin_sync;
  assign free          = PW'(DEPTH) - used;
  assign write_enable  = write_valid & ~rst_core;

  always_ff @(posedge clk_core) begin
    if (rst_noc_core) begin
      write_bin    <= '0;
      boundary_bin <= '0;
      packets_bin  <= '0;
      packets_gray <= '0;
    end else if (rst_core) begin
      write_bin <= boundary_bin;
    end else if (write_enable) begin
      write_bin <= write_bin + 1'b1;
      if (write_last) begin
        boundary_bin <= write_bin + 1'b1;
        packets_bin  <= packets_bin + 1'b1;
        packets_gray <= to_gray(packets_bin + 1'b1);
      end
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    clock_gate u_gate (
      .clk    (clk_core),
      .en     (write_enable && write_bin[AW-1:0] == AW'(i)),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_last, write_data};
    end

    assign entries[i] = word;
  end

  // checks are judged once reset has acted
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_noc_core) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_on && !rst_noc_core && !rst_core) begin
      assert (!(write_valid && used == PW'(DEPTH)))
        else $error("noc_tx: write into a full FIFO");
    end
  end

  // read side
  logic [PW-1:0] read_bin;
  logic [PW-1:0]  packets_read_gray;
  logic [PW-1:0]  packets_read_bin;
  logic [PW-1:0]  packets_gray_sync;
  logic        published;
  logic        load;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic [64:0] head_word;

  sync_2ff #(
    .WIDTH(PW)
  ) u_sync_packets (
    .clk(clk_noc),
    .d  (packets_gray),
    .q  (packets_gray_sync)
  );

  // The read mux is an AND-OR over decoded selects, which maps to about half
  // the cells of an indexed mux.
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({65{read_bin[AW-1:0] == AW'(i)}} & entries[i]);
    end
  end

  assign published = packets_gray_sync != packets_read_gray;
  assign load      = published & (~out_valid | m_axis_tready);

  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc) begin
      read_bin          <= '0;
      read_gray         <= '0;
      packets_read_bin  <= '0;
      packets_read_gray <= '0;
      out_valid         <= 1'b0;
      out_last          <= 1'b0;
    end else begin
      if (load) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
        out_last  <= head_word[64];
        if (head_word[64]) begin
          packets_read_bin  <= packets_read_bin + 1'b1;
          packets_read_gray <= to_gray(packets_read_bin + 1'b1);
        end
        out_valid <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk    (clk_noc),
    .en     (load),
    .test_en(test_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_word[63:0];
  end

  // tvalid falls as soon as rst_noc_n is asserted
  assign m_axis_tvalid = out_valid & ~rst_noc_port;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;

endmodule
