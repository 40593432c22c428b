// Inbound stream: s_axis register slice at the west pins and an 8-entry
// asynchronous FIFO into clk_core. Beats are registered straight from the
// pins and written one cycle later; tready comes from a flop that keeps room
// for every beat already in flight. Gray pointers cross through sync_2ff.
// A core reset alone empties the read side and cuts the packet in progress,
// whose remaining beats are dropped on the write side up to its tlast.
module noc_rx (
  input  logic        clk_noc,
  input  logic        rst_noc_noc,
  input  logic        rst_noc_port,
  input  logic        test_en,
  input  logic        rst_core_noc,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        clk_core,
  input  logic        rst_noc_core,
  input  logic        rst_core,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_pop
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [64:0] entries [DEPTH];
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;

  // pin registers
  logic [63:0] in_data;
  logic        in_last;
  logic        in_valid;
  logic        ready_q;

  // tready falls as soon as rst_noc_n is asserted; in_valid samples the
  // handshake that the sender sees.
  assign s_axis_tready = ready_q & ~rst_noc_port;

  always_ff @(posedge clk_noc) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // packet tracking and cut
  logic in_packet;
  logic cutting;
  logic packet_open;
  logic write_enable;

  assign packet_open  = in_valid ? ~in_last : in_packet;
  assign write_enable = in_valid & ~cutting & ~rst_core_noc;

  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc) begin
      in_packet <= 1'b0;
      cutting   <= 1'b0;
    end else begin
      in_packet <= packet_open;
      if (rst_core_noc) begin
        cutting <= packet_open;
      end else if (in_valid & in_last) begin
        cutting <= 1'b0;
      end
    end
  end

  // write pointer and room
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_bin_sync;
  logic [4:0] occupancy;
  logic [4:0] committed;

  sync_2ff #(
    .WIDTH(4)
  ) u_sync_read (
    .clk(clk_noc),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign read_bin_sync = from_gray(read_gray_sync);
  assign occupancy     = {1'b0, write_bin - read_bin_sync};
  assign committed     = occupancy + {4'd0, in_valid} + {4'd0, ready_q};

  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= to_gray(write_bin + 4'd1);
    end
  end

  // A beat accepted now is written two edges later, so room is kept for the
  // beat in the pin register and for one more that may be accepted this cycle.
  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc | rst_core_noc) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < 5'(DEPTH);
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    clock_gate u_gate (
      .clk    (clk_noc),
      .en     (write_enable && write_bin[2:0] == 3'(i)),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_last, in_data};
    end

    assign entries[i] = word;
  end

  // checks are judged once reset has acted
  logic noc_checks_on;

  initial noc_checks_on = 1'b0;

  always_ff @(posedge clk_noc) begin
    if (rst_noc_noc) begin
      noc_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (noc_checks_on && !rst_noc_noc) begin
      assert (!(write_enable && occupancy == 5'(DEPTH)))
        else $error("noc_rx: write into a full FIFO");
    end
  end

  // read side
  logic [3:0] write_gray_sync;
  logic       fifo_ready;
  logic       take;
  logic       out_valid;
  logic [64:0] out_word;

  sync_2ff #(
    .WIDTH(4)
  ) u_sync_write (
    .clk(clk_core),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  // During a core reset every entry is taken and thrown away.
  assign fifo_ready = read_gray != write_gray_sync;
  assign take       = fifo_ready & (rst_core | ~out_valid | beat_pop);

  always_ff @(posedge clk_core) begin
    if (rst_noc_core) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        read_bin  <= read_bin + 4'd1;
        read_gray <= to_gray(read_bin + 4'd1);
      end
      if (rst_core) begin
        out_valid <= 1'b0;
      end else if (take) begin
        out_valid <= 1'b1;
      end else if (beat_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic [64:0] head_word;
  logic        out_clk;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({65{read_bin[2:0] == 3'(i)}} & entries[i]);
    end
  end

  clock_gate u_out_gate (
    .clk    (clk_core),
    .en     (take),
    .test_en(test_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= head_word;
  end

  assign beat_valid = out_valid;
  assign beat_data  = out_word[63:0];
  assign beat_last  = out_word[64];

  // checks are judged once reset has acted
  logic core_checks_on;

  initial core_checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_noc_core && rst_core) begin
      core_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_checks_on && !rst_noc_core && !rst_core) begin
      assert (!(beat_pop && !out_valid))
        else $error("noc_rx: pop from an empty output register");
    end
  end

endmodule
