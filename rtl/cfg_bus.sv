// Registered strip bus from pkt_decode: column c sees a write c+1 cycles
// after pkt_decode, the scheduler 2 cycles after and out_engine 4 cycles after.
module cfg_bus
  import cgra_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  cfg_t                  cfg_in,
  input  host_wr_t              host_in,
  input  logic                  start_in,
  input  logic                  stop_in,
  input  logic                  status_in,
  input  logic                  clear_in,

  output cfg_t     [COLS-1:0]   cfg_col,
  output host_wr_t [COLS-1:0]   host_col,

  output cfg_t                  cfg_sched,
  output logic                  start,
  output logic                  stop,

  output logic                  status_req,
  output logic                  clear
);

  localparam int SCHED_STAGE = 1;

  // strobes, reset
  logic [COLS-1:0]      cfg_valid;
  logic [COLS-1:0][2:0] host_strobe;
  logic [COLS-1:0][3:0] ctrl;

  // payload, no reset
  logic [COLS-1:0][1:0]           cfg_kind;
  logic [COLS-1:0][63:0]          cfg_data;
  logic [COLS-1:0][NUM_BANKS-1:0] host_mask;
  logic [COLS-1:0][31:0]          host_data;
  logic [COLS-1:0]                host_two;
  logic [COLS-1:0]                host_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid   <= '0;
      host_strobe <= '0;
      ctrl        <= '0;
    end else begin
      cfg_valid[0]   <= cfg_in.valid;
      host_strobe[0] <= {host_in.valid, host_in.commit, host_in.abort};
      ctrl[0]        <= {start_in, stop_in, status_in, clear_in};
      for (int c = 1; c < COLS; c++) begin
        cfg_valid[c]   <= cfg_valid[c - 1];
        host_strobe[c] <= host_strobe[c - 1];
        ctrl[c]        <= ctrl[c - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_kind[0]   <= cfg_in.kind;
    cfg_data[0]   <= cfg_in.data;
    host_mask[0]  <= host_in.mask;
    host_data[0]  <= host_in.data;
    host_two[0]   <= host_in.two;
    host_close[0] <= host_in.close;
    for (int c = 1; c < COLS; c++) begin
      cfg_kind[c]   <= cfg_kind[c - 1];
      cfg_data[c]   <= cfg_data[c - 1];
      host_mask[c]  <= host_mask[c - 1];
      host_data[c]  <= host_data[c - 1];
      host_two[c]   <= host_two[c - 1];
      host_close[c] <= host_close[c - 1];
    end
  end

  // column taps
  for (genvar c = 0; c < COLS; c++) begin : g_tap
    assign cfg_col[c].valid   = cfg_valid[c];
    assign cfg_col[c].kind    = cfg_kind[c];
    assign cfg_col[c].data    = cfg_data[c];
    assign host_col[c].valid  = host_strobe[c][2];
    assign host_col[c].mask   = host_mask[c];
    assign host_col[c].data   = host_data[c];
    assign host_col[c].two    = host_two[c];
    assign host_col[c].commit = host_strobe[c][1];
    assign host_col[c].close  = host_close[c];
    assign host_col[c].abort  = host_strobe[c][0];
  end

  // scheduler tap, mid strip
  assign cfg_sched = cfg_col[SCHED_STAGE];
  assign start     = ctrl[SCHED_STAGE][3];
  assign stop      = ctrl[SCHED_STAGE][2];

  // out_engine tap, east end
  assign status_req = ctrl[COLS-1][1];
  assign clear      = ctrl[COLS-1][0];

endmodule
