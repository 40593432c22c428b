// Self-checking top-level testbench of the cgra_tile
`timescale 1ns/1ps

module cgra_tile_tb;

  localparam int PROGRAM_WORDS = 16384;
  localparam int DATA_WORDS    = 65536;
  localparam int STATUS_WORDS  = 16384;
  localparam int EXPECT_WORDS  = 65536;
  localparam int RX_DEPTH      = 8192;
  localparam int MAX_STREAMS   = 64;
  localparam int MAX_REQUESTS  = 64;
  localparam int WATCHDOG      = 400000;
  localparam int DRAIN_MAX     = 28;

  // host directives
  localparam logic [7:0] D_END        = 8'd0;
  localparam logic [7:0] D_BEAT       = 8'd1;
  localparam logic [7:0] D_IDLE       = 8'd2;
  localparam logic [7:0] D_STATUS     = 8'd3;
  localparam logic [7:0] D_STREAM     = 8'd4;
  localparam logic [7:0] D_FLUSH      = 8'd5;
  localparam logic [7:0] D_WAIT_ELEMS = 8'd6;
  localparam logic [7:0] D_RESET      = 8'd7;
  localparam logic [7:0] D_TREADY     = 8'd8;
  localparam logic [7:0] D_GAPS       = 8'd9;
  localparam logic [7:0] D_WAIT_CORE  = 8'd10;
  localparam logic [7:0] D_ORDER      = 8'd11;
  localparam logic [7:0] D_ORDER_BANK = 8'd12;
  localparam logic [7:0] D_PLACE      = 8'd13;

  // expected-stream flags
  localparam int EXP_GAP       = 1;
  localparam int EXP_GAP_TO_HI = 2;
  localparam int EXP_SIZES     = 4;

  // DUT
  logic        clk_core   = 1'b0;
  logic        clk_noc    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_noc_n  = 1'b0;
  logic [63:0] s_tdata    = '0;
  logic        s_tvalid   = 1'b0;
  logic        s_tlast    = 1'b0;
  logic        s_tready;
  logic [63:0] m_tdata;
  logic        m_tvalid;
  logic        m_tlast;
  logic        m_tready   = 1'b0;
  logic [8:0]  scan_out;

  cgra_tile dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tlast  (s_tlast),
    .s_axis_tready (s_tready),
    .m_axis_tdata  (m_tdata),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tlast  (m_tlast),
    .m_axis_tready (m_tready),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // run inputs
  string       test_name = "";
  real         core_period = 1.0;
  logic [127:0] program_mem [PROGRAM_WORDS];
  logic [15:0]  data_mem    [DATA_WORDS];
  logic [63:0]  status_mem  [STATUS_WORDS];
  logic [31:0]  expect_mem  [EXPECT_WORDS];

  // bench state
  bit          failed = 1'b0;
  bit          verbose = 1'b0;
  bit          checks_on = 1'b0;
  longint      core_cycles = 0;
  longint      noc_cycles = 0;
  longint      accepted_beats = 0;
  longint      first_data_cycle = -1;
  longint      last_data_cycle = -1;
  longint      clear_cycle = 0;
  int          mismatches = 0;

  // failure report; the last line of a failing run is the BENCH FAIL line
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s at %0t ps (core cycle %0d)", test_name, reason, $time, core_cycles);
      $finish;
    end
  endtask

  // random streams
  logic [31:0] gap_state   = 32'h2545_f491;
  logic [31:0] ready_state = 32'h9e37_79b9;
  int          gap_percent = 0;
  int          ready_mode = 0;
  int          ready_percent = 100;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // clocks
  // clk_core takes +period_ns; clk_noc runs at 10/11 ns with its own phase, edges rounded to the picosecond
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.05;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint edge_index;
    longint step;
    edge_index = 0;
    #0.213;
    forever begin
      step = ((edge_index + 1) * 10000) / 22 - (edge_index * 10000) / 22;
      #(real'(step) / 1000.0);
      clk_noc = ~clk_noc;
      edge_index = edge_index + 1;
    end
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;
  always @(posedge clk_noc) noc_cycles <= noc_cycles + 1;

  initial begin
    #1;
    wait (checks_on);
    while (core_cycles < WATCHDOG) @(posedge clk_core);
    fail("watchdog");
  end

  // m_axis ready
  always @(negedge clk_noc) begin
    if (!checks_on) begin
      m_tready = 1'b0;
    end else if (ready_mode == 0) begin
      m_tready = 1'b1;
    end else if (ready_mode == 2) begin
      m_tready = 1'b0;
    end else begin
      ready_state = xorshift(ready_state);
      m_tready = (ready_state % 100) < ready_percent;
    end
  end

  // expected streams
  int exp_offset [16];
  int exp_count  [16];
  int exp_flags  [16];
  int exp_lo     [16];
  int exp_hi     [16];
  int size_offset[16];
  int size_count [16];

  // received streams
  logic [15:0] rx_value [16][RX_DEPTH];
  bit          rx_last  [16][RX_DEPTH];
  int          rx_count [16];
  int          rx_sizes [16][RX_DEPTH / 4];
  int          rx_packets [16];
  longint      rx_beats = 0;

  // outbound packet parser
  int          rx_index = 0;
  int          rx_total = 0;
  logic [63:0] rx_header;
  logic [63:0] rx_status [7];

  // status requests in flight, oldest first
  int          req_record [MAX_REQUESTS];
  int          req_snap   [MAX_REQUESTS][16];
  int          req_head = 0;
  int          req_count = 0;
  bit          reply_ready = 1'b0;
  logic [63:0] reply [7];
  longint      reply_cycle;
  longint      previous_busy = 0;
  longint      last_status_ops = -1;
  int          credit_replies = 0;
  int          pending_record = -1;

  // drain order window: the elements each bank holds in all, its closed flag and its reader
  bit          order_on = 1'b0;
  int          order_skip = 0;
  int          order_total [16];
  bit          order_closed [16];
  bit          order_host [16];
  int          order_previous = -1;
  bit          order_single = 1'b0;

  // place of the next status packet: DATA packets allowed between its request and the packet
  int          place_limit = -1;
  int          place_seen = 0;

  // host credit per bank: free space at the last reply, and what was sent since its request
  int          credit_base [16];
  bit          credit_known [16];
  int          credit_snap [16];
  int          sent_total [16];

  // drain side of the stream
  function automatic bit expected_last(input int bank, input int index);
    return expect_mem[exp_offset[bank] + index][16];
  endfunction

  task automatic check_element(input int bank, input int index, input logic [15:0] value, input bit last);
    logic [31:0] word;
    if (exp_flags[bank] & EXP_GAP) return;
    if (index >= exp_count[bank]) begin
      fail($sformatf("bank %0d: element %0d (0x%04h) beyond the %0d expected", bank, index, value, exp_count[bank]));
      return;
    end
    word = expect_mem[exp_offset[bank] + index];
    if (word[15:0] !== value || word[16] !== last)
      fail($sformatf("bank %0d element %0d: got 0x%04h last %0d, expected 0x%04h last %0d",
                     bank, index, value, last, word[15:0], word[16]));
  endtask

  task automatic finish_data_packet();
    int bank;
    int count;
    bank = int'(rx_header[59:56]);
    count = int'(rx_header[25:16]);
    if (rx_count[bank] < 1 || rx_count[bank] > RX_DEPTH) return;
    rx_last[bank][rx_count[bank] - 1] = rx_header[26];
    if (verbose)
      for (int i = rx_count[bank] - count; i < rx_count[bank]; i++)
        $display("  bank %0d element %0d: 0x%04h%s", bank, i, rx_value[bank][i], rx_last[bank][i] ? " last" : "");
    for (int i = rx_count[bank] - count; i < rx_count[bank]; i++)
      check_element(bank, i, rx_value[bank][i], rx_last[bank][i]);
    if (rx_packets[bank] < RX_DEPTH / 4) rx_sizes[bank][rx_packets[bank]] = count;
    rx_packets[bank]++;
    last_data_cycle = core_cycles;
    if (verbose) $display("core %0d: bank %0d DATA packet %0d, %0d elements, %0d in all", core_cycles, bank,
                          rx_packets[bank], count, rx_count[bank]);
  endtask

  // Inside a window every element is committed, so a bank's count at a drain decision is its total less what
  // has arrived, because packets leave in the order their drains were decided.
  function automatic bit order_eligible(input int b);
    int left;
    if (!order_host[b]) return 1'b0;
    left = order_total[b] - rx_count[b];
    return order_closed[b] ? left >= 1 : left >= DRAIN_MAX + 1;
  endfunction

  task automatic check_drain_order(input int bank);
    if (place_limit >= 0) place_seen++;
    if (!order_on) return;
    if (order_skip == 0 && order_previous >= 0 && bank != order_previous) begin
      if (order_single && order_eligible(order_previous))
        fail($sformatf("drain order: bank %0d sent one packet and yielded to bank %0d while still eligible",
                       order_previous, bank));
      for (int d = (order_previous + 1) % 16; d != bank; d = (d + 1) % 16)
        if (order_eligible(d))
          fail($sformatf("drain order: bank %0d after bank %0d skips eligible bank %0d", bank, order_previous, d));
    end
    order_single = (bank != order_previous) && order_skip == 0;
    if (order_skip > 0) order_skip--;
    order_previous = bank;
  endtask

  task automatic check_status_fields();
    for (int beat = 1; beat <= 4; beat++)
      for (int j = 0; j < 4; j++) begin
        logic [15:0] field;
        field = rx_status[beat][16 * j +: 16];
        if (field[15:14] != 2'b00) fail($sformatf("status bank %0d: reserved bits set", 4 * (beat - 1) + j));
        if (field[9:0] > 10'd512) fail($sformatf("status bank %0d: count %0d", 4 * (beat - 1) + j, field[9:0]));
        if (field[11] != (field[9:0] == 10'd512))
          fail($sformatf("status bank %0d: full %0d with count %0d", 4 * (beat - 1) + j, field[11], field[9:0]));
      end
    if (rx_status[6][63:32] != 32'd0) fail("status beat 6: upper half not zero");
    if (rx_status[6][15:13] != 3'd0) fail("status beat 6: bits 15..13 not zero");
  endtask

  task automatic finish_status_packet();
    int record;
    if (req_count == 0) begin
      fail("status packet with no request outstanding");
      return;
    end
    record = req_record[req_head];
    check_status_fields();
    if (place_limit >= 0) begin
      if (place_seen > place_limit)
        fail($sformatf("status packet after %0d DATA packets, at most %0d allowed", place_seen, place_limit));
      place_limit = -1;
    end
    for (int b = 0; b < 16; b++) begin
      credit_base[b] = 512 - int'(rx_status[1 + b / 4][16 * (b % 4) +: 10]);
      credit_snap[b] = req_snap[req_head][b];
      credit_known[b] = 1'b1;
    end
    req_head = (req_head + 1) % MAX_REQUESTS;
    req_count--;
    credit_replies++;
    if (verbose) $display("core %0d: status reply %h %h %h %h ops %0d busy %0d ready %h id %0d", core_cycles,
                          rx_status[1], rx_status[2], rx_status[3], rx_status[4], rx_status[5][31:0], rx_status[5][63:32],
                          rx_status[6][7:0], rx_status[6][10:8]);
    last_status_ops = longint'(rx_status[5][31:0]);
    if (record >= 0) begin
      for (int i = 0; i < 7; i++) reply[i] = rx_status[i];
      reply_cycle = core_cycles;
      reply_ready = 1'b1;
    end
  endtask

  task automatic receive_beat(input logic [63:0] data, input logic last);
    rx_beats++;
    if (rx_index == 0) begin
      rx_header = data;
      rx_status[0] = data;
      if (data[63:60] == 4'd3) begin
        if ((data & ~64'hff00_0000_07ff_0000) != 64'd0)
          fail($sformatf("DATA header 0x%016h: bits outside its fields", data));
        if (data[25:16] < 10'd1 || data[25:16] > 10'd28)
          fail($sformatf("DATA header 0x%016h: count %0d", data, data[25:16]));
        rx_total = 1 + (int'(data[25:16]) + 3) / 4;
        check_drain_order(int'(data[59:56]));
      end else if (data[63:60] == 4'd5) begin
        if (data != 64'h5000_0000_0000_0000) fail($sformatf("STATUS header 0x%016h", data));
        rx_total = 7;
      end else begin
        fail($sformatf("outbound header 0x%016h: unknown type", data));
      end
    end else if (rx_header[63:60] == 4'd3) begin
      int bank;
      int count;
      bank = int'(rx_header[59:56]);
      count = int'(rx_header[25:16]);
      for (int j = 0; j < 4; j++) begin
        int position;
        position = 4 * (rx_index - 1) + j;
        if (position < count) begin
          if (rx_count[bank] >= RX_DEPTH) fail($sformatf("bank %0d: receive buffer overflow", bank));
          else begin
            rx_value[bank][rx_count[bank]] = data[16 * j +: 16];
            rx_last[bank][rx_count[bank]] = 1'b0;
            rx_count[bank]++;
          end
        end else if (data[16 * j +: 16] != 16'd0) begin
          fail($sformatf("bank %0d DATA packet: unused element %0d is 0x%04h", bank, position, data[16 * j +: 16]));
        end
      end
    end else begin
      rx_status[rx_index] = data;
    end
    if (last != (rx_index == rx_total - 1))
      fail($sformatf("m_axis tlast %0d on beat %0d of a %0d-beat packet", last, rx_index, rx_total));
    rx_index++;
    if (rx_index == rx_total) begin
      if (rx_header[63:60] == 4'd3) finish_data_packet();
      else finish_status_packet();
      rx_index = 0;
    end
  endtask

  // m_axis monitor: handshake, AXI hold rule, packet parsing
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;

  always @(posedge clk_noc) begin
    if (checks_on) begin
      if (!rst_noc_n) begin
        rx_index = 0;
        stalled = 1'b0;
      end else begin
        if (stalled && (!m_tvalid || m_tdata !== stalled_data || m_tlast !== stalled_last))
          fail("m_axis: tvalid, tdata or tlast changed before the handshake");
        if (m_tvalid && m_tready) receive_beat(m_tdata, m_tlast);
        stalled = m_tvalid && !m_tready;
        stalled_data = m_tdata;
        stalled_last = m_tlast;
      end
    end
  end

  // port trace for debugging
  logic [4:0] traced = '0;

  always @(posedge clk_noc) begin
    if (verbose && checks_on && {rst_core_n, rst_noc_n, s_tready, m_tvalid, m_tready} != traced)
      $display("core %0d: rst_core_n %0d rst_noc_n %0d s_axis_tready %0d m_axis_tvalid %0d m_axis_tready %0d",
               core_cycles, rst_core_n, rst_noc_n, s_tready, m_tvalid, m_tready);
    traced = {rst_core_n, rst_noc_n, s_tready, m_tvalid, m_tready};
  end

  // reset observers
  bit     reset_busy = 1'b0;
  bit     noc_abort = 1'b0;
  int     core_reset_edges = 0;
  bit     core_release_check = 1'b0;
  bit     noc_release_check = 1'b0;
  int     rise_edges = -1;
  longint reset_release_cycle = 0;

  always @(posedge clk_noc) begin
    if (checks_on) begin
      if (!rst_noc_n) begin
        if (s_tready) fail("s_axis_tready high while rst_noc_n is asserted");
        if (m_tvalid) fail("m_axis_tvalid high while rst_noc_n is asserted");
      end
      if (!rst_core_n) begin
        core_reset_edges++;
        if (core_reset_edges > 3 && s_tready) fail("s_axis_tready high 3 clk_noc cycles into a core reset");
      end
      if (noc_release_check && rst_noc_n) begin
        if (s_tready) fail("s_axis_tready high in the first clk_noc cycle after rst_noc_n release");
        if (m_tvalid) fail("m_axis_tvalid high in the first clk_noc cycle after rst_noc_n release");
        if (!s_tvalid) fail("bench offered no beat in the first cycle after the reset");
        noc_release_check = 1'b0;
      end
      if (rise_edges >= 0 && rst_core_n && rst_noc_n) begin
        rise_edges++;
        if (s_tready && rise_edges < 4)
          fail($sformatf("s_axis_tready high at clk_noc edge %0d after the reset release, before the fourth",
                         rise_edges));
        if (s_tready) rise_edges = -1;
        else if (rise_edges == 4) fail("s_axis_tready not back 4 clk_noc cycles after the reset release");
      end
      if (core_release_check && rst_core_n) begin
        if (s_tready) fail("s_axis_tready high in the first clk_noc cycle after rst_core_n release");
        if (!s_tvalid) fail("bench offered no beat in the first cycle after the reset");
        core_release_check = 1'b0;
      end
    end
  end

  task automatic reset_sequence(input bit core, input bit noc, input bit open_ready, input int after_beats,
                                input int hold, input int phase_ps);
    longint target;
    target = accepted_beats + after_beats;
    if (verbose) $display("core %0d: reset sequence waits for beat %0d", core_cycles, target);
    while (accepted_beats < target) @(posedge clk_noc);
    if (verbose) $display("core %0d: reset asserted after beat %0d", core_cycles, accepted_beats);
    if (req_count != 0) fail("reset directive with a status request in flight");
    @(posedge clk_noc);
    #(real'(phase_ps) / 1000.0);
    core_reset_edges = 0;
    if (core) rst_core_n = 1'b0;
    if (noc) begin
      rst_noc_n = 1'b0;
      noc_abort = 1'b1;
    end
    repeat (8) @(posedge clk_core);
    if (open_ready) ready_mode = 0;
    repeat (hold) @(posedge clk_core);
    repeat (16) @(posedge clk_noc);
    #(real'(phase_ps) / 1000.0);
    if (core) begin
      rst_core_n = 1'b1;
      core_release_check = 1'b1;
    end
    if (noc) begin
      rst_noc_n = 1'b1;
      noc_release_check = 1'b1;
    end
    rise_edges = 0;
    for (int b = 0; b < 16; b++) credit_known[b] = 1'b0;
    reset_release_cycle = core_cycles;
    if (core) clear_cycle = core_cycles;
    reset_busy = 1'b0;
  endtask

  // s_axis master
  bit     beat_pending = 1'b0;
  bit     in_packet = 1'b0;
  logic [63:0] packet_header;

  always @(negedge clk_noc) begin
    if (!beat_pending) s_tvalid = 1'b0;
  end

  task automatic note_beat(input logic [63:0] data, input logic last);
    accepted_beats++;
    if (!in_packet) begin
      packet_header = data;
      if (data[63:56] == 8'h43) begin
        int slot;
        if (req_count == MAX_REQUESTS) fail("too many status requests");
        slot = (req_head + req_count) % MAX_REQUESTS;
        req_record[slot] = pending_record;
        for (int b = 0; b < 16; b++) req_snap[slot][b] = sent_total[b];
        req_count++;
        pending_record = -1;
      end
      if (data[63:60] == 4'd3) begin
        if (first_data_cycle < 0) first_data_cycle = core_cycles;
        for (int b = 0; b < 16; b++)
          if (data[b]) sent_total[b] += int'(data[25:16]);
      end
      if (data[63:60] == 4'd4 && data[59:56] == 4'd4) clear_cycle = core_cycles;
    end
    in_packet = !last;
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last, output bit aborted);
    aborted = 1'b0;
    if (gap_percent > 0) begin
      gap_state = xorshift(gap_state);
      while ((gap_state % 100) < gap_percent) begin
        @(negedge clk_noc);
        beat_pending = 1'b0;
        s_tvalid = 1'b0;
        @(posedge clk_noc);
        gap_state = xorshift(gap_state);
      end
    end
    @(negedge clk_noc);
    if (noc_abort) begin
      aborted = 1'b1;
      return;
    end
    s_tdata = data;
    s_tlast = last;
    s_tvalid = 1'b1;
    beat_pending = 1'b1;
    forever begin
      @(posedge clk_noc);
      if (s_tready && rst_noc_n) break;
      if (noc_abort) begin
        beat_pending = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    beat_pending = 1'b0;
    note_beat(data, last);
  endtask

  task automatic send_simple(input logic [63:0] data, input logic last);
    bit aborted;
    send_beat(data, last, aborted);
    if (aborted) fail("beat lost to a NoC reset outside a reset directive");
  endtask

  // status requests
  task automatic request_status(input int record);
    pending_record = record;
    send_simple(64'h4300_0000_0000_0000, 1'b1);
  endtask

  function automatic bit status_matches(input int record, input bit b0);
    for (int i = 0; i < 7; i++) begin
      logic [63:0] expected;
      logic [63:0] mask;
      expected = status_mem[16 * record + i];
      mask = status_mem[16 * record + 7 + i];
      if (i == 5) mask[63:32] = 32'd0;
      if (i == 6 && b0) expected[12] = status_mem[16 * record + 14][8];
      if (((reply[i] ^ expected) & mask) != 64'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_status(input int record);
    for (int i = 0; i < 7; i++)
      $display("  status beat %0d: got 0x%016h expected 0x%016h mask 0x%016h", i, reply[i],
               status_mem[16 * record + i], status_mem[16 * record + 7 + i]);
  endtask

  task automatic status_directive(input int record, input bit poll, input int tries, input bit b0);
    int attempt;
    bit ok;
    longint busy;
    longint limit;
    int mode;
    attempt = 0;
    ok = 1'b0;
    while (!ok && attempt < (poll ? tries : 1)) begin
      longint start;
      if (attempt > 0) repeat (40) @(posedge clk_noc);
      reply_ready = 1'b0;
      request_status(record);
      start = core_cycles;
      while (!reply_ready) begin
        @(posedge clk_core);
        if (core_cycles - start > 20000) fail($sformatf("status request %0d not answered", record));
      end
      ok = status_matches(record, b0 && !poll);
      attempt++;
    end
    if (!ok) begin
      report_status(record);
      fail($sformatf("status check %0d differs", record));
    end
    busy = longint'(reply[5][63:32]);
    mode = int'(status_mem[16 * record + 14][1:0]);
    limit = reply_cycle - clear_cycle;
    if (mode == 0 && busy != 0) fail($sformatf("status check %0d: busy counter %0d, expected 0", record, busy));
    if (mode == 1 && (busy < longint'(status_mem[16 * record + 15]) || busy > limit))
      fail($sformatf("status check %0d: busy counter %0d outside %0d..%0d", record, busy,
                     status_mem[16 * record + 15], limit));
    if (mode == 2 && busy != previous_busy)
      fail($sformatf("status check %0d: busy counter %0d moved from %0d", record, busy, previous_busy));
    previous_busy = busy;
  endtask

  // credit-managed streams
  int  st_mask   [MAX_STREAMS];
  int  st_count  [MAX_STREAMS];
  int  st_offset [MAX_STREAMS];
  int  st_chunk  [MAX_STREAMS];
  int  st_group  [MAX_STREAMS];
  bit  st_close  [MAX_STREAMS];
  int  st_sent   [MAX_STREAMS];
  bit  st_done   [MAX_STREAMS];
  int  stream_total = 0;

  function automatic bit credit_allows(input int mask, input int count);
    for (int b = 0; b < 16; b++)
      if (mask[b]) begin
        if (!credit_known[b]) return 1'b0;
        if (credit_base[b] - (sent_total[b] - credit_snap[b]) < count) return 1'b0;
      end
    return 1'b1;
  endfunction

  // ask for a status only when some stream has less than three chunks of credit left, because every status
  // packet delays the drains behind it
  function automatic bit credit_low();
    for (int s = 0; s < stream_total; s++)
      if (!st_done[s] && !credit_allows(st_mask[s], 3 * st_chunk[s])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_stream_packet(input int s);
    int count;
    bit close;
    logic [63:0] head;
    count = st_count[s] - st_sent[s];
    if (count > st_chunk[s]) count = st_chunk[s];
    if (count == 0) begin
      send_simple({4'd4, 4'd2, 40'd0, st_mask[s][15:0]}, 1'b1);
    end else begin
      close = st_close[s] && (st_sent[s] + count == st_count[s]);
      head = {4'd3, 33'd0, close, count[9:0], st_mask[s][15:0]};
      send_simple(head, 1'b0);
      for (int i = 0; i < count; i += 4) begin
        logic [63:0] beat;
        beat = '0;
        for (int j = 0; j < 4; j++)
          if (i + j < count) beat[16 * j +: 16] = data_mem[st_offset[s] + st_sent[s] + i + j];
        send_simple(beat, i + 4 >= count);
      end
    end
    st_sent[s] += count;
    if (st_sent[s] == st_count[s]) st_done[s] = 1'b1;
  endtask

  task automatic flush_streams();
    longint start;
    start = core_cycles;
    forever begin
      int picked;
      bit pending;
      picked = -1;
      pending = 1'b0;
      for (int group = 0; group < 256 && picked < 0; group++)
        for (int s = 0; s < stream_total; s++)
          if (st_group[s] == group && !st_done[s]) begin
            int count;
            pending = 1'b1;
            count = st_count[s] - st_sent[s];
            if (count > st_chunk[s]) count = st_chunk[s];
            if (credit_allows(st_mask[s], count)) picked = s;
            break;
          end
      for (int s = 0; s < stream_total && !pending; s++) if (!st_done[s]) pending = 1'b1;
      if (!pending) break;
      if (picked >= 0) begin
        send_stream_packet(picked);
        if (req_count == 0 && credit_low()) request_status(-1);
      end else begin
        int seen;
        seen = credit_replies;
        if (req_count == 0) request_status(-1);
        while (credit_replies == seen) begin
          @(posedge clk_noc);
          if (core_cycles - start > WATCHDOG) fail("stream stalled without credit");
        end
      end
    end
    stream_total = 0;
  endtask

  // final comparison
  task automatic compare_bank(input int b);
    int n;
    int m;
    n = exp_count[b];
    m = rx_count[b];
    if (exp_flags[b] & EXP_GAP) begin
      int i;
      int j;
      i = 0;
      while (i < m && i < n && rx_value[b][i] == expect_mem[exp_offset[b] + i][15:0]
             && rx_last[b][i] == expected_last(b, i)) i++;
      j = n - (m - i);
      if (j < i) fail($sformatf("bank %0d: %0d elements received, %0d expected", b, m, n));
      for (int k = i; k < m; k++)
        if (rx_value[b][k] != expect_mem[exp_offset[b] + j + k - i][15:0] || rx_last[b][k] != expected_last(b, j + k - i))
          fail($sformatf("bank %0d: element %0d (0x%04h) fits neither side of a single gap", b, k, rx_value[b][k]));
      if (i < j && (i < exp_lo[b] || j > exp_hi[b]))
        fail($sformatf("bank %0d: gap %0d..%0d outside %0d..%0d", b, i, j, exp_lo[b], exp_hi[b]));
      if ((exp_flags[b] & EXP_GAP_TO_HI) && i < j && j != exp_hi[b])
        fail($sformatf("bank %0d: stream resumed at %0d, expected %0d", b, j, exp_hi[b]));
      $display("bank %0d: %0d of %0d elements, gap %0d..%0d", b, m, n, i, j);
    end else begin
      if (m != n) fail($sformatf("bank %0d: %0d elements received, %0d expected", b, m, n));
      for (int k = 0; k < m; k++) check_element(b, k, rx_value[b][k], rx_last[b][k]);
    end
    if (exp_flags[b] & EXP_SIZES) begin
      if (rx_packets[b] != size_count[b])
        fail($sformatf("bank %0d: %0d DATA packets, expected %0d", b, rx_packets[b], size_count[b]));
      for (int k = 0; k < size_count[b] && k < rx_packets[b]; k++)
        if (rx_sizes[b][k] != int'(expect_mem[size_offset[b] + k]))
          fail($sformatf("bank %0d: DATA packet %0d carries %0d elements, expected %0d", b, k, rx_sizes[b][k],
                         expect_mem[size_offset[b] + k]));
    end
  endtask

  function automatic bit bank_complete(input int b);
    if (exp_flags[b] & EXP_GAP) begin
      if (exp_count[b] == 0) return 1'b1;
      return rx_count[b] > 0 && rx_last[b][rx_count[b] - 1]
             && rx_value[b][rx_count[b] - 1] == expect_mem[exp_offset[b] + exp_count[b] - 1][15:0];
    end
    return rx_count[b] >= exp_count[b];
  endfunction

  task automatic end_directive(input bit figure, input int quiet, input longint ops);
    longint start;
    longint beats;
    start = core_cycles;
    for (int b = 0; b < 16; b++)
      while (!bank_complete(b)) begin
        @(posedge clk_noc);
        if (core_cycles - start > WATCHDOG / 2)
          fail($sformatf("bank %0d: %0d of %0d elements arrived", b, rx_count[b], exp_count[b]));
      end
    beats = rx_beats;
    repeat (quiet) @(posedge clk_noc);
    if (rx_beats != beats) fail("m_axis carried beats after every expected element had arrived");
    if (req_count != 0) fail("status request never answered");
    for (int b = 0; b < 16; b++) compare_bank(b);
    if (figure) begin
      longint cycles;
      if (last_status_ops != ops)
        fail($sformatf("op counter %0d in the last status, model %0d", last_status_ops, ops));
      cycles = last_data_cycle - first_data_cycle;
      if (first_data_cycle < 0 || cycles <= 0) fail("no DATA window to measure");
      $display("ops %0d, clk_core cycles %0d from the first DATA beat in to the last result beat out", ops, cycles);
      $display("FIGURE ops_per_cycle %0.3f", real'(ops) / real'(cycles));
      $display("FIGURE cycles %0d", cycles);
    end else begin
      $display("FIGURE cycles %0d", core_cycles);
    end
  endtask

  // program
  initial begin
    bit b0;
    int pc;
    string dir;

    for (int i = 0; i < PROGRAM_WORDS; i++) program_mem[i] = {8'hff, 120'd0};
    for (int b = 0; b < 16; b++) begin
      rx_count[b] = 0;
      rx_packets[b] = 0;
      credit_known[b] = 1'b0;
      credit_base[b] = 0;
      credit_snap[b] = 0;
      sent_total[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    b0 = $test$plusargs("stepping=b0");
    verbose = $test$plusargs("verbose");
    dir = {"tests/cases/", test_name};
    $readmemh({dir, "/program.hex"}, program_mem);
    $readmemh({dir, "/data.hex"}, data_mem);
    $readmemh({dir, "/status.hex"}, status_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    if (program_mem[0][127:120] == 8'hff || expect_mem[0] != 32'd16) begin
      $display("BENCH FAIL %s: case files missing or empty in %s", test_name, dir);
      $finish;
    end
    for (int b = 0; b < 16; b++) begin
      exp_offset[b]  = int'(expect_mem[1 + 8 * b]);
      exp_count[b]   = int'(expect_mem[2 + 8 * b]);
      exp_flags[b]   = int'(expect_mem[3 + 8 * b]);
      exp_lo[b]      = int'(expect_mem[4 + 8 * b]);
      exp_hi[b]      = int'(expect_mem[5 + 8 * b]);
      size_offset[b] = int'(expect_mem[6 + 8 * b]);
      size_count[b]  = int'(expect_mem[7 + 8 * b]);
      if (exp_count[b] > RX_DEPTH) begin
        $display("BENCH FAIL %s: bank %0d expects more than %0d elements", test_name, b, RX_DEPTH);
        $finish;
      end
    end

    // both resets at power-up, released apart
    repeat (24) @(posedge clk_noc);
    repeat (24) @(posedge clk_core);
    #0.137;
    rst_noc_n = 1'b1;
    repeat (5) @(posedge clk_core);
    #0.291;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_noc);
    checks_on = 1'b1;
    clear_cycle = core_cycles;
    repeat (24) @(posedge clk_noc);

    pc = 0;
    forever begin
      logic [127:0] word;
      logic [7:0]   op;
      logic [7:0]   flags;
      int           arg1;
      int           arg2;
      logic [63:0]  data;
      word  = program_mem[pc];
      op    = word[127:120];
      flags = word[119:112];
      arg1  = int'(word[111:96]);
      arg2  = int'(word[95:64]);
      data  = word[63:0];
      pc++;
      case (op)
        D_BEAT: begin
          bit aborted;
          if (noc_abort && !in_packet) begin
            wait (!reset_busy);
            noc_abort = 1'b0;
          end
          if (noc_abort) aborted = 1'b1;
          else send_beat(data, flags[0], aborted);
          if (aborted) begin
            // the NoC side restarts at the next packet: skip the rest of this one
            while (!program_mem[pc - 1][112]) pc++;
            in_packet = 1'b0;
            wait (!reset_busy);
            noc_abort = 1'b0;
          end
        end
        D_IDLE: repeat (arg2) @(posedge clk_noc);
        D_WAIT_CORE: repeat (arg2) @(posedge clk_core);
        D_STATUS: status_directive(arg1, flags[0], arg2, b0);
        D_STREAM: begin
          if (stream_total == MAX_STREAMS) fail("too many streams");
          st_mask[stream_total]   = arg1;
          st_count[stream_total]  = arg2;
          st_offset[stream_total] = int'(data[31:0]);
          st_chunk[stream_total]  = int'(data[47:32]);
          st_group[stream_total]  = int'(data[55:48]);
          st_close[stream_total]  = flags[0];
          st_sent[stream_total]   = 0;
          st_done[stream_total]   = 1'b0;
          stream_total++;
        end
        D_FLUSH: flush_streams();
        D_WAIT_ELEMS: begin
          longint start;
          start = core_cycles;
          while (rx_count[arg1] < arg2) begin
            @(posedge clk_noc);
            if (core_cycles - start > WATCHDOG / 2)
              fail($sformatf("bank %0d: %0d of %0d elements arrived", arg1, rx_count[arg1], arg2));
          end
        end
        D_RESET: begin
          reset_busy = 1'b1;
          // the directive's fields are copied at the fork, before the program moves on
          fork
            automatic logic [7:0] reset_flags = flags;
            automatic int reset_after = arg1;
            automatic int reset_hold = arg2;
            automatic int reset_phase = int'(data[15:0]);
            reset_sequence(reset_flags[0], reset_flags[1], reset_flags[2], reset_after, reset_hold, reset_phase);
          join_none
        end
        D_ORDER: begin
          order_on = flags[0];
          order_skip = arg1;
          order_previous = -1;
          order_single = 1'b0;
        end
        D_ORDER_BANK: begin
          order_total[arg1] = arg2 & 32'hffff;
          order_closed[arg1] = arg2[16];
          order_host[arg1] = arg2[17];
        end
        D_PLACE: begin
          if (req_count != 0) fail("status place check with a request in flight");
          request_status(-1);
          place_limit = arg1;
          place_seen = 0;
        end
        D_TREADY: begin
          ready_mode = arg1;
          ready_percent = arg2;
        end
        D_GAPS: begin
          gap_percent = arg2;
          if (data != 0) gap_state = data[31:0];
        end
        D_END: begin
          while (reset_busy) @(posedge clk_noc);
          end_directive(flags[0], arg2, longint'(data[31:0]));
          if (!failed) begin
            $display("BENCH PASS");
            $finish;
          end
        end
        default: fail($sformatf("unknown directive 0x%02h at %0d", op, pc - 1));
      endcase
    end
  end

endmodule
