// Qinghai-CGRA tile: stream ports, scheduler and four array columns
module cgra_tile
  import cgra_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_noc,
  input  logic        rst_core_n,
  input  logic        rst_noc_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 9'd0;

  // Reset synchronizers. Every register sees each reset through a
  // synchronizer of its own domain, at one clock edge for both the assertion
  // and the release. Only the port gating of s_axis_tready and m_axis_tvalid
  // takes rst_noc_n itself, so that both fall as soon as it is asserted.
  logic rst_core;
  logic rst_core_noc;
  logic rst_core_noc_n;
  logic rst_noc;
  logic rst_noc_port;
  logic rst_noc_core;

  reset_sync u_rst_core_core (
    .clk     (clk_core),
    .rst_in_n(rst_core_n),
    .rst     (rst_core)
  );

  // The core reset reaches clk_noc as a plain level, so s_axis_tready falls
  // from a clk_noc register.
  sync_2ff #(
    .WIDTH(1)
  ) u_rst_core_noc (
    .clk(clk_noc),
    .d  (rst_core_n),
    .q  (rst_core_noc_n)
  );

  assign rst_core_noc = ~rst_core_noc_n;

  reset_sync u_rst_noc_noc (
    .clk     (clk_noc),
    .rst_in_n(rst_noc_n),
    .rst     (rst_noc)
  );

  // port gating: from the assertion of rst_noc_n to the release of its
  // synchronized copy
  assign rst_noc_port = rst_noc | ~rst_noc_n;

  reset_sync u_rst_noc_core (
    .clk     (clk_core),
    .rst_in_n(rst_noc_n),
    .rst     (rst_noc_core)
  );

  // inbound stream
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_pop;

  noc_rx u_noc_rx (
    .clk_noc      (clk_noc),
    .rst_noc_noc  (rst_noc),
    .rst_noc_port (rst_noc_port),
    .test_en      (scan_en),
    .rst_core_noc (rst_core_noc),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_core     (clk_core),
    .rst_noc_core (rst_noc_core),
    .rst_core     (rst_core),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_pop     (beat_pop)
  );

  // packet decode
  cfg_t     decode_cfg;
  host_wr_t decode_host;
  logic     decode_start;
  logic     decode_stop;
  logic     decode_status;
  logic     decode_clear;

  pkt_decode u_pkt_decode (
    .clk       (clk_core),
    .rst       (rst_core),
    .rst_noc   (rst_noc_core),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_last (beat_last),
    .beat_pop  (beat_pop),
    .cfg       (decode_cfg),
    .host_wr   (decode_host),
    .start     (decode_start),
    .stop      (decode_stop),
    .status_req(decode_status),
    .clear     (decode_clear)
  );

  // strip bus
  cfg_t     [COLS-1:0] cfg_col;
  host_wr_t [COLS-1:0] host_col;
  cfg_t                cfg_sched;
  logic                sched_start;
  logic                sched_stop;
  logic                status_req;
  logic                counter_clear;

  cfg_bus u_cfg_bus (
    .clk       (clk_core),
    .rst       (rst_core),
    .cfg_in    (decode_cfg),
    .host_in   (decode_host),
    .start_in  (decode_start),
    .stop_in   (decode_stop),
    .status_in (decode_status),
    .clear_in  (decode_clear),
    .cfg_col   (cfg_col),
    .host_col  (host_col),
    .cfg_sched (cfg_sched),
    .start     (sched_start),
    .stop      (sched_stop),
    .status_req(status_req),
    .clear     (counter_clear)
  );

  // column outputs, bank b = 4*col + k
  logic       [COLS-1:0][3:0]       has_data;
  logic       [COLS-1:0][3:0]       has_room;
  logic       [COLS-1:0][3:0][9:0]  count;
  logic       [COLS-1:0][3:0]       closed;
  logic       [COLS-1:0][3:0]       full;
  logic       [COLS-1:0][3:0]       drop;
  logic       [COLS-1:0][3:0][9:0]  drain_avail;
  logic       [COLS-1:0][3:0]       drain_en;
  logic       [COLS-1:0]            drain_valid;
  logic       [COLS-1:0][31:0]      drain_data;
  logic       [COLS-1:0][1:0]       fire;
  logic       [COLS-1:0]            credit_ok;
  logic       [COLS-1:0]            pending;
  grant_t     [COLS-1:0]            grant;
  drain_cmd_t                       drain_cmd;

  // scheduler
  logic [NUM_SG-1:0] ready;
  logic [2:0]        current_id;
  logic              running;
  logic              busy;

  scheduler u_scheduler (
    .clk       (clk_core),
    .rst       (rst_core),
    .test_en   (scan_en),
    .cfg       (cfg_sched),
    .start     (sched_start),
    .stop      (sched_stop),
    .has_data  (has_data),
    .has_room  (has_room),
    .credit_ok (credit_ok),
    .pending   (pending),
    .grant     (grant),
    .ready     (ready),
    .current_id(current_id),
    .running   (running),
    .busy      (busy)
  );

  // outbound packets
  localparam int TX_DEPTH = 16;

  logic                          tx_valid;
  logic [63:0]                   tx_data;
  logic                          tx_last;
  logic [$clog2(TX_DEPTH):0]     tx_free;

  out_engine #(
    .TX_DEPTH(TX_DEPTH)
  ) u_out_engine (
    .clk        (clk_core),
    .rst        (rst_core),
    .rst_noc    (rst_noc_core),
    .test_en    (scan_en),
    .status_req (status_req),
    .clear      (counter_clear),
    .count      (count),
    .closed     (closed),
    .full       (full),
    .has_data   (has_data),
    .has_room   (has_room),
    .drop       (drop),
    .drain_avail(drain_avail),
    .drain_en   (drain_en),
    .drain_cmd  (drain_cmd),
    .drain_valid(drain_valid),
    .drain_data (drain_data),
    .fire       (fire),
    .ready      (ready),
    .current_id (current_id),
    .running    (running),
    .busy       (busy),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_free    (tx_free)
  );

  noc_tx #(
    .DEPTH(TX_DEPTH)
  ) u_noc_tx (
    .clk_core     (clk_core),
    .rst_noc_core (rst_noc_core),
    .test_en      (scan_en),
    .rst_core     (rst_core),
    .write_valid  (tx_valid),
    .write_data   (tx_data),
    .write_last   (tx_last),
    .free         (tx_free),
    .clk_noc      (clk_noc),
    .rst_noc_noc  (rst_noc),
    .rst_noc_port (rst_noc_port),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // mesh links, index = row; the edge columns' outer outputs go nowhere
  token_t [COLS-1:0][1:0] west_in_tok;
  logic   [COLS-1:0][1:0] west_in_valid;
  logic   [COLS-1:0][1:0] west_out_ready;
  token_t [COLS-1:0][1:0] east_in_tok;
  logic   [COLS-1:0][1:0] east_in_valid;
  logic   [COLS-1:0][1:0] east_out_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic   [COLS-1:0][1:0] west_in_ready;
  token_t [COLS-1:0][1:0] west_out_tok;
  logic   [COLS-1:0][1:0] west_out_valid;
  logic   [COLS-1:0][1:0] east_in_ready;
  token_t [COLS-1:0][1:0] east_out_tok;
  logic   [COLS-1:0][1:0] east_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < COLS; c++) begin : g_col
    // west neighbour, or the tied-off edge
    if (c == 0) begin : g_west_edge
      assign west_in_tok[c]    = '0;
      assign west_in_valid[c]  = 2'b00;
      assign west_out_ready[c] = 2'b11;
    end else begin : g_west_link
      assign west_in_tok[c]    = east_out_tok[c - 1];
      assign west_in_valid[c]  = east_out_valid[c - 1];
      assign west_out_ready[c] = east_in_ready[c - 1];
    end

    // east neighbour, or the tied-off edge
    if (c == COLS - 1) begin : g_east_edge
      assign east_in_tok[c]    = '0;
      assign east_in_valid[c]  = 2'b00;
      assign east_out_ready[c] = 2'b11;
    end else begin : g_east_link
      assign east_in_tok[c]    = west_out_tok[c + 1];
      assign east_in_valid[c]  = west_out_valid[c + 1];
      assign east_out_ready[c] = west_in_ready[c + 1];
    end

    cgra_column #(
      .COL(c)
    ) u_column (
      .clk           (clk_core),
      .rst           (rst_core),
      .test_en       (scan_en),
      .cfg           (cfg_col[c]),
      .host_wr       (host_col[c]),
      .grant         (grant[c]),
      .credit_ok     (credit_ok[c]),
      .pending       (pending[c]),
      .has_data      (has_data[c]),
      .has_room      (has_room[c]),
      .count         (count[c]),
      .closed        (closed[c]),
      .full          (full[c]),
      .drop          (drop[c]),
      .drain_avail   (drain_avail[c]),
      .drain_en      (drain_en[c]),
      .drain_cmd     (drain_cmd),
      .drain_valid   (drain_valid[c]),
      .drain_data    (drain_data[c]),
      .fire          (fire[c]),
      .west_in_tok   (west_in_tok[c]),
      .west_in_valid (west_in_valid[c]),
      .west_in_ready (west_in_ready[c]),
      .west_out_tok  (west_out_tok[c]),
      .west_out_valid(west_out_valid[c]),
      .west_out_ready(west_out_ready[c]),
      .east_in_tok   (east_in_tok[c]),
      .east_in_valid (east_in_valid[c]),
      .east_in_ready (east_in_ready[c]),
      .east_out_tok  (east_out_tok[c]),
      .east_out_valid(east_out_valid[c]),
      .east_out_ready(east_out_ready[c])
    );
  end

endmodule
